// Reset synchronizer

module eider_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output reset
);

    reg stage1;
    reg stage2;

    // Sample both edges of the pin, so the reset asserts and releases on clk
    always @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
    end

    // Let the pin act directly in test mode
    assign reset = test_mode ? ~rst_n : stage2;

endmodule
