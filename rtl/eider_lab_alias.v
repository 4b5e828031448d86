// Labeler alias table

module eider_lab_alias (
    input            clk,
    input            reset,
    input            scan_en,

    input      [5:0] lookup_label,
    output     [5:0] lookup_slot,

    input            merge,
    input      [5:0] merge_source,
    input      [5:0] merge_target,

    input            open,
    input      [5:0] open_slot
);

    reg [5:0] alias_slot [0:63];

    wire table_gclk;

    eider_clock_gate u_gate (
        .clk         (clk),
        .enable      (merge | open | reset),
        .test_enable (scan_en),
        .gclk        (table_gclk)
    );

    // Point every alias of the merged slot at its new root in one cycle
    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_alias
            always @(posedge table_gclk) begin
                if (merge && alias_slot[k] == merge_source)
                    alias_slot[k] <= merge_target;
                if (open && open_slot == k)
                    alias_slot[k] <= open_slot;
            end
        end
    endgenerate

    // Resolve the incoming label, including a merge in this cycle
    wire [5:0] stored = alias_slot[lookup_label];

    assign lookup_slot = (merge && stored == merge_source) ? merge_target : stored;

endmodule
