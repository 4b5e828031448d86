// SRAM wrapper, 256 words of 32 bits

module eider_sram_256x32 (
    input             clk,
    input             scan_en,
    input             ce,
    input             we,
    input  [7:0]      addr,
    input  [31:0]  wdata,
    output [31:0]  rdata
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

    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
