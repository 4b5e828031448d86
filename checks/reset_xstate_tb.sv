// Control outputs after reset

`timescale 1ns/100fs

module reset_xstate_tb;

  localparam real CORE_HALF_NS = 0.4545;
  localparam real ISP_HALF_NS = 2.5;
  localparam real ISP_PHASE_NS = 1.3;
  localparam real RESET_NS = 30.0;
  localparam real WINDOW_NS = 2000.0;
  localparam integer REPORT_LIMIT = 20;
  localparam integer OUTPUTS = 31;

  // Clocks and resets
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg clk_isp = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rst_isp_n = 1'b0;

  // Inputs held at known values
  reg  [39:0]  pixl_tdata = 40'd0;
  reg          pixl_tvalid = 1'b0;
  reg          pixl_tuser = 1'b0;
  reg          pixl_tlast = 1'b0;
  reg  [39:0]  pixr_tdata = 40'd0;
  reg          pixr_tvalid = 1'b0;
  reg          pixr_tuser = 1'b0;
  reg          pixr_tlast = 1'b0;
  reg          res_tready = 1'b1;
  reg  [63:0]  ld_data = 64'd0;
  reg          ld_valid = 1'b0;
  reg          ld_first = 1'b0;
  reg          ld_last = 1'b0;
  reg  [11:0]  cfg_awaddr = 12'd0;
  reg          cfg_awvalid = 1'b0;
  reg  [31:0]  cfg_wdata = 32'd0;
  reg  [3:0]   cfg_wstrb = 4'd0;
  reg          cfg_wvalid = 1'b0;
  reg          cfg_bready = 1'b1;
  reg  [11:0]  cfg_araddr = 12'd0;
  reg          cfg_arvalid = 1'b0;
  reg          cfg_rready = 1'b1;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  // Outputs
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
  wire [15:0]  scan_out;

  eider_rtt dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_isp     (clk_isp),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_isp_n   (rst_isp_n),
    .pixl_tdata  (pixl_tdata),
    .pixl_tvalid (pixl_tvalid),
    .pixl_tready (pixl_tready),
    .pixl_tuser  (pixl_tuser),
    .pixl_tlast  (pixl_tlast),
    .pixr_tdata  (pixr_tdata),
    .pixr_tvalid (pixr_tvalid),
    .pixr_tready (pixr_tready),
    .pixr_tuser  (pixr_tuser),
    .pixr_tlast  (pixr_tlast),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tuser   (res_tuser),
    .res_tlast   (res_tlast),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_first    (ld_first),
    .ld_last     (ld_last),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Toggle clk_cfg on every rising clk_core edge
  // Both clocks change in one statement, so that no delta cycle separates
  // their coinciding edges.
  always begin
    #(CORE_HALF_NS);
    clk_core = ~clk_core;
    if (clk_core)
      clk_cfg = ~clk_cfg;
  end

  // Run clk_isp at its own phase
  initial begin
    #(ISP_PHASE_NS);
    forever begin
      clk_isp = ~clk_isp;
      #(ISP_HALF_NS);
    end
  end

  // Checked outputs
  wire [OUTPUTS-1:0] control = {
    pixl_tready, pixr_tready,
    res_tvalid, res_tuser, res_tlast,
    ld_ready,
    cfg_awready, cfg_wready, cfg_bresp, cfg_bvalid, cfg_arready, cfg_rresp, cfg_rvalid,
    scan_out
  };

  function automatic string control_name(input integer bit_index);
    if (bit_index < 16)
      return $sformatf("scan_out[%0d]", bit_index);
    case (bit_index)
      16: return "cfg_rvalid";
      17: return "cfg_rresp[0]";
      18: return "cfg_rresp[1]";
      19: return "cfg_arready";
      20: return "cfg_bvalid";
      21: return "cfg_bresp[0]";
      22: return "cfg_bresp[1]";
      23: return "cfg_wready";
      24: return "cfg_awready";
      25: return "ld_ready";
      26: return "res_tlast";
      27: return "res_tuser";
      28: return "res_tvalid";
      29: return "pixr_tready";
      30: return "pixl_tready";
      default: return "?";
    endcase
  endfunction

  // Count unknown bits on every clock edge of the window
  reg checking = 1'b0;
  integer edges = 0;
  integer unknown = 0;
  integer bad_count [0:OUTPUTS-1];
  real first_bad_ns [0:OUTPUTS-1];

  task automatic sample(input string clock_name);
    integer i;
    if (checking) begin
      edges = edges + 1;
      for (i = 0; i < OUTPUTS; i = i + 1) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown < REPORT_LIMIT)
            $display("reset_xstate: %s is %b at %0.3f ns (%s edge)", control_name(i), control[i], $realtime, clock_name);
          if (bad_count[i] == 0)
            first_bad_ns[i] = $realtime;
          bad_count[i] = bad_count[i] + 1;
          unknown = unknown + 1;
        end
      end
    end
  endtask

  always @(clk_core)
    sample("clk_core");

  always @(clk_cfg)
    sample("clk_cfg");

  always @(clk_isp)
    sample("clk_isp");

  // Reset, release and watch
  integer i;
  initial begin
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      bad_count[i] = 0;
      first_bad_ns[i] = 0.0;
    end
    $display("reset_xstate: resets low for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_isp_n = 1'b1;
    checking = 1'b1;
    $display("reset_xstate: resets released at %0.3f ns, watching %0d outputs for %0.0f ns", $realtime, OUTPUTS, WINDOW_NS);
    #(WINDOW_NS / 2.0);
    $display("reset_xstate: %0d edges checked so far, %0d unknown", edges, unknown);
    #(WINDOW_NS / 2.0);
    checking = 1'b0;
    $display("reset_xstate: last values ready %b%b%b%b%b, res %b%b%b, cfg b %b%b r %b%b, scan_out %h",
             pixl_tready, pixr_tready, ld_ready, cfg_awready, cfg_arready,
             res_tvalid, res_tuser, res_tlast, cfg_bvalid, cfg_bresp, cfg_rvalid, cfg_rresp, scan_out);

    // Summarize by signal
    for (i = OUTPUTS - 1; i >= 0; i = i - 1) begin
      if (bad_count[i] != 0)
        $display("reset_xstate: %s unknown on %0d edges, first at %0.3f ns", control_name(i), bad_count[i], first_bad_ns[i]);
    end
    if (edges == 0) begin
      $display("reset_xstate: FAIL, no clock edge was seen");
      $error("no clock edge");
    end else if (unknown != 0) begin
      $display("reset_xstate: FAIL, %0d unknown values on %0d edges", unknown, edges);
      $error("unknown control outputs");
    end else begin
      $display("reset_xstate: PASS, %0d control outputs known on all %0d edges", OUTPUTS, edges);
    end
    $finish;
  end

endmodule
