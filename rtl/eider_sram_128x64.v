// SRAM wrapper, 128 words of 64 bits

module eider_sram_128x64 (
    input             clk,
    input             scan_en,
    input             ce,
    input             we,
    input  [6:0]      addr,
    input  [63:0]  wdata,
    output [63:0]  rdata
);

    // Clock the macro only in the cycles in which it reads or writes
    // The gate passes every edge while scan_en is 1, and the macro keeps
    // its own chip enable, so the function at its pins is unchanged.
    wire macro_clk;

    eider_sram_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gclk        (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
