// Reset synchronizer

module eider_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    input  enter,
    output synced,
    output reset
);

    reg stage1;
    reg stage2;

    // Sample both edges of the pin, so the reset asserts and releases on clk
    always @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
    end

    // Hold the assertion until enter is high
    wire entered = stage2 & enter;

    assign synced = stage2;

    // Let the pin act directly in test mode
    // The bypass is one kit cell that synthesis keeps, so that holding
    // test_mode low cuts the pin from the reset net in every cell.
    wire pin_asserted = ~rst_n;
    wire functional = ~test_mode;

    AO22x1_ASAP7_75t_L u_bypass (
        .A1 (test_mode),
        .A2 (pin_asserted),
        .B1 (functional),
        .B2 (entered),
        .Y  (reset)
    );

endmodule
