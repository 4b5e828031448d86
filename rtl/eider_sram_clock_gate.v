// SRAM clock gate wrapper
// The ICGx4 form of eider_clock_gate. It drives one macro clock pin of
// about 25 fF, which the ICGx1 of the register gates drives at SS with a
// slew past the kit's limit. It passes the clock in the cycles whose enable
// was 1 at the rising edge, and in every cycle while test_enable is 1.

module eider_sram_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    ICGx4_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
