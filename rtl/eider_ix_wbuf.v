// Map and hash write buffer

module eider_ix_wbuf (
    input             clk,
    input             reset,
    input             scan_en,

    input             push,
    input             push_table,
    input      [9:0]  push_addr,
    input      [63:0] push_data,
    output            room,

    // Macros read at the coming edge
    input             hash_read,
    input             hash_half,
    input             map_read,
    input      [1:0]  map_bank,
    input             map_half,

    output            drain,
    output            drain_table,
    output     [9:0]  drain_addr,
    output     [63:0] drain_data,

    // Probe lookup, against words that entered before the last edge
    input      [7:0]  probe_set,
    output     [3:0]  probe_hit,
    output     [155:0] probe_words,

    // Map lookup, against every buffered word
    input      [9:0]  map_index,
    output            map_hit,
    output     [59:0] map_word
);

    reg [2:0]  count;
    reg [3:0]  fresh;
    reg [3:0]  table_q;
    reg [39:0] addr_q;
    reg [255:0] data_q;

    // Drain the oldest word when its macro is idle
    wire       oldest_hash  = table_q[0];
    wire [9:0] oldest_addr  = addr_q[9:0];
    wire hash_busy = hash_read & (oldest_addr[7] == hash_half);
    wire map_busy  = map_read & (oldest_addr[1:0] == map_bank) & (oldest_addr[9] == map_half);

    assign drain       = (count != 3'd0) & (oldest_hash ? ~hash_busy : ~map_busy);
    assign drain_table = oldest_hash;
    assign drain_addr  = oldest_addr;
    assign drain_data  = data_q[63:0];

    // Leave room for the two words that can follow a falling ld_ready
    assign room = (count <= 3'd1);

    wire [2:0] base = drain ? count - 3'd1 : count;

    integer slot;

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            fresh <= 4'd0;
        end else begin
            count <= base + {2'd0, push};
            for (slot = 0; slot < 4; slot = slot + 1)
                fresh[slot] <= push && base == slot[2:0];
        end
    end

    wire data_clk;

    eider_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (push | drain | reset),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    // Shift down on a drain, append at the first free slot
    always @(posedge data_clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (push && base == slot[2:0]) begin
                table_q[slot]          <= push_table;
                addr_q[slot*10 +: 10]  <= push_addr;
                data_q[slot*64 +: 64]  <= push_data;
            end else if (drain && slot < 3) begin
                table_q[slot]          <= table_q[slot + 1];
                addr_q[slot*10 +: 10]  <= addr_q[(slot + 1)*10 +: 10];
                data_q[slot*64 +: 64]  <= data_q[(slot + 1)*64 +: 64];
            end
        end
    end

    // Forward the youngest matching word
    reg [3:0]   probe_hit_r;
    reg [155:0] probe_words_r;
    reg         map_hit_r;
    reg [59:0]  map_word_r;
    integer way;

    always @(*) begin
        probe_hit_r   = 4'd0;
        probe_words_r = 156'd0;
        map_hit_r     = 1'b0;
        map_word_r    = 60'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (slot < count && table_q[slot] && !fresh[slot]
                && addr_q[slot*10 +: 8] == probe_set) begin
                for (way = 0; way < 4; way = way + 1) begin
                    if (addr_q[slot*10 + 8 +: 2] == way[1:0]) begin
                        probe_hit_r[way]             = 1'b1;
                        probe_words_r[way*39 +: 39]  = data_q[slot*64 +: 39];
                    end
                end
            end
            if (slot < count && !table_q[slot] && addr_q[slot*10 +: 10] == map_index) begin
                map_hit_r  = 1'b1;
                map_word_r = data_q[slot*64 +: 60];
            end
        end
    end

    assign probe_hit   = probe_hit_r;
    assign probe_words = probe_words_r;
    assign map_hit     = map_hit_r;
    assign map_word    = map_word_r;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset && push && count == 3'd4 && !drain)
            $error("write buffer: word pushed while full");
    end
`endif

endmodule
