// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_HALF_NS = 5.0;
  localparam integer CHAINS = 16;
  localparam integer EXTRA_BITS = 16;
  localparam integer MAX_CYCLES = 65536;
  localparam integer REPORT_LIMIT = 4;

  // One tester clock on every clock port
  reg shift_clock = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Everything else idle, resets released
  reg rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;

  wire         pixl_tready;
  wire         pixr_tready;
  wire [127:0] res_tdata;
  wire         res_tvalid;
  wire         res_tuser;
  wire         res_tlast;
  wire         ld_ready;
  wire         cfg_awready;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;

  eider_rtt dut (
    .clk_core    (shift_clock),
    .clk_cfg     (shift_clock),
    .clk_isp     (shift_clock),
    .rst_core_n  (rst_n),
    .rst_cfg_n   (rst_n),
    .rst_isp_n   (rst_n),
    .pixl_tdata  (40'd0),
    .pixl_tvalid (1'b0),
    .pixl_tready (pixl_tready),
    .pixl_tuser  (1'b0),
    .pixl_tlast  (1'b0),
    .pixr_tdata  (40'd0),
    .pixr_tvalid (1'b0),
    .pixr_tready (pixr_tready),
    .pixr_tuser  (1'b0),
    .pixr_tlast  (1'b0),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b1),
    .res_tuser   (res_tuser),
    .res_tlast   (res_tlast),
    .ld_data     (64'd0),
    .ld_valid    (1'b0),
    .ld_ready    (ld_ready),
    .ld_first    (1'b0),
    .ld_last     (1'b0),
    .cfg_awaddr  (12'd0),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_araddr  (12'd0),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain table from the tracer: used in bit 31, inversion in bit 24, length below
  reg [31:0] table_word [0:CHAINS-1];
  reg        used [0:CHAINS-1];
  reg        inverts [0:CHAINS-1];
  integer    length [0:CHAINS-1];
  integer    compared [0:CHAINS-1];
  integer    wrong [0:CHAINS-1];
  reg [15:0] sent [0:MAX_CYCLES-1];

  string table_file;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer failures;
  integer chains_used;
  reg [31:0] lfsr;
  reg expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift: FAIL, no chain table given (+chains=FILE)");
      $error("no chain table");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      table_word[chain] = 32'hxxxxxxxx;
    $readmemh(table_file, table_word);

    // Read the table
    longest = 0;
    chains_used = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($isunknown(table_word[chain])) begin
        $display("scan_shift: FAIL, chain table %s has no entry %0d", table_file, chain);
        $error("bad chain table");
        $finish;
      end
      used[chain] = table_word[chain][31];
      inverts[chain] = table_word[chain][24];
      length[chain] = table_word[chain][23:0];
      compared[chain] = 0;
      wrong[chain] = 0;
      if (used[chain]) begin
        chains_used = chains_used + 1;
        if (length[chain] > longest)
          longest = length[chain];
      end
    end
    cycles = longest + EXTRA_BITS;
    if (chains_used == 0 || cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, %0d chains and %0d shift cycles in %s", chains_used, cycles, table_file);
      $error("bad chain table");
      $finish;
    end
    $display("scan_shift: shifting %0d bits through %0d chains at %0.0f ns", cycles, chains_used, 2 * SHIFT_HALF_NS);

    // Shift a pseudo-random pattern and compare each output with its input
    // Outputs are sampled before the next bit is driven, so that a chain
    // of no flops still compares against the bit of the same cycle.
    lfsr = 32'hACE1_2468;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (used[chain] && cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ inverts[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < REPORT_LIMIT)
              $display("scan_shift: chain %0d cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
            wrong[chain] = wrong[chain] + 1;
          end
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[cycle] = lfsr[15:0] ^ lfsr[31:16];
      scan_in = sent[cycle];
      #(SHIFT_HALF_NS);
      shift_clock = 1'b1;
      #(SHIFT_HALF_NS);
      shift_clock = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (used[chain]) begin
        $display("scan_shift: chain %2d length %5d inverts %0d compared %5d wrong %0d",
                 chain, length[chain], inverts[chain], compared[chain], wrong[chain]);
        if (wrong[chain] != 0 || compared[chain] < EXTRA_BITS)
          failures = failures + 1;
      end
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains do not shift", failures, chains_used);
      $error("scan shift mismatch");
    end else begin
      $display("scan_shift: PASS, %0d chains shift %0d bits", chains_used, cycles);
    end
    $finish;
  end

endmodule
