// Control outputs and macro pins around reset

`timescale 1ns/100fs

module reset_xstate_tb;

  localparam real CORE_HALF_NS = 0.4545;
  localparam real ISP_HALF_NS = 2.5;
  localparam real ISP_PHASE_NS = 1.3;
  localparam real RESET_NS = 30.0;
  localparam real WINDOW_NS = 2000.0;
  localparam integer REPORT_LIMIT = 20;
  localparam integer OUTPUTS = 31;
  localparam integer MACROS = 24;
  localparam integer MACRO_REPORT_LIMIT = 10;
  localparam integer RESET_SYNC_STAGES = 2;

  // The core's entry into reset waits for the clk_isp synchronizer, which is
  // passed back through the same number of clk_core stages. The enables clear
  // one edge after those stages, and the gates are closed from the next.
  localparam integer GATES_CLOSED_EDGE = RESET_SYNC_STAGES + 2;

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

  // Count the rising clk_core edges in reset once the clk_isp side has asserted
  integer core_reset_edges = 0;
  integer isp_reset_edges = 0;

  // Toggle clk_cfg on every rising clk_core edge
  // Both clocks change in one statement, so that no delta cycle separates
  // their coinciding edges. The edge count changes there too, before any
  // sampling process reads it.
  always begin
    #(CORE_HALF_NS);
    clk_core = ~clk_core;
    if (clk_core)
      clk_cfg = ~clk_cfg;
    if (clk_core && !rst_core_n && isp_reset_edges >= RESET_SYNC_STAGES)
      core_reset_edges = core_reset_edges + 1;
  end

  // Run clk_isp at its own phase
  initial begin
    #(ISP_PHASE_NS);
    forever begin
      clk_isp = ~clk_isp;
      if (clk_isp && !rst_core_n)
        isp_reset_edges = isp_reset_edges + 1;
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

  // Macros in reset
  // Every macro model gets a reset_xstate_macro_watch by bind, which reaches
  // the hierarchical RTL and the flat netlists with their escaped names
  // alike. The watches report here.
  localparam string MACRO_NAMES [0:MACROS-1] = '{
    "u_fe_l.u_walk.u_buffer_a.u_macro",
    "u_fe_l.u_walk.u_buffer_b.u_macro",
    "u_fe_r.u_walk.u_buffer_a.u_macro",
    "u_fe_r.u_walk.u_buffer_b.u_macro",
    "u_lab_l.u_moments.u_table.u_macro",
    "u_lab_r.u_moments.u_table.u_macro",
    "u_index.u_map_b0_h0.u_macro",
    "u_index.u_map_b0_h1.u_macro",
    "u_index.u_map_b1_h0.u_macro",
    "u_index.u_map_b1_h1.u_macro",
    "u_index.u_map_b2_h0.u_macro",
    "u_index.u_map_b2_h1.u_macro",
    "u_index.u_map_b3_h0.u_macro",
    "u_index.u_map_b3_h1.u_macro",
    "u_index.u_hash_w0_h0.u_macro",
    "u_index.u_hash_w0_h1.u_macro",
    "u_index.u_hash_w1_h0.u_macro",
    "u_index.u_hash_w1_h1.u_macro",
    "u_index.u_hash_w2_h0.u_macro",
    "u_index.u_hash_w2_h1.u_macro",
    "u_index.u_hash_w3_h0.u_macro",
    "u_index.u_hash_w3_h1.u_macro",
    "u_index.u_list_0.u_macro",
    "u_index.u_list_1.u_macro"
  };

  event macro_sample;
  bit macro_found [string];
  integer macro_pins = 0;
  integer macro_samples = 0;
  integer macro_pin_samples = 0;
  integer macro_faults = 0;
  integer macro_bad_count [string];
  real macro_first_bad_ns [string];
  integer window_first_edge = 0;
  integer window_last_edge = 0;
  real last_macro_sample_ns = -1.0;

  // Strip the testbench and watch levels from a watch path
  function automatic string macro_name(input string path);
    string prefix;
    string suffix;
    prefix = "reset_xstate_tb.dut.";
    suffix = ".u_reset_watch";
    if (path.len() > prefix.len() + suffix.len()
        && path.substr(0, prefix.len() - 1) == prefix
        && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix)
      return path.substr(prefix.len(), path.len() - suffix.len() - 1);
    return path;
  endfunction

  task automatic macro_register(input string path, input integer pins);
    macro_found[macro_name(path)] = 1;
    macro_pins = macro_pins + pins;
  endtask

  task automatic macro_check(input string path, input string pin, input logic value);
    string name;
    macro_pin_samples = macro_pin_samples + 1;
    if (value !== 1'b0) begin
      name = {macro_name(path), ".", pin};
      if (macro_faults < MACRO_REPORT_LIMIT)
        $display("reset_xstate: %s is %b at %0.3f ns, clk_core edge %0d in reset", name, value, $realtime, core_reset_edges);
      if (!macro_bad_count.exists(name)) begin
        macro_bad_count[name] = 0;
        macro_first_bad_ns[name] = $realtime;
      end
      macro_bad_count[name] = macro_bad_count[name] + 1;
      macro_faults = macro_faults + 1;
    end
  endtask

  // Count unknown bits on every clock edge of the window
  reg checking = 1'b0;
  integer edges = 0;
  integer unknown = 0;
  integer bad_count [0:OUTPUTS-1];
  real first_bad_ns [0:OUTPUTS-1];

  task automatic sample(input string clock_name);
    integer i;

    // Wake the macro watches once for each sample time in the reset window
    if (!rst_core_n && core_reset_edges >= GATES_CLOSED_EDGE && $realtime != last_macro_sample_ns) begin
      if (window_first_edge == 0)
        window_first_edge = core_reset_edges;
      window_last_edge = core_reset_edges;
      last_macro_sample_ns = $realtime;
      macro_samples = macro_samples + 1;
      -> macro_sample;
    end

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
  integer macros_matched;
  integer macro_bad_pins;
  integer failures;
  string name;
  initial begin
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      bad_count[i] = 0;
      first_bad_ns[i] = 0.0;
    end
    $display("reset_xstate: resets low for %0.1f ns, macro pins checked from clk_core edge %0d after the clk_isp side",
             RESET_NS, GATES_CLOSED_EDGE);
    #(RESET_NS);

    // Match the macros found against the design
    macros_matched = 0;
    for (i = 0; i < MACROS; i = i + 1) begin
      if (macro_found.exists(MACRO_NAMES[i]))
        macros_matched = macros_matched + 1;
      else
        $display("reset_xstate: macro %s not found", MACRO_NAMES[i]);
    end
    foreach (macro_found[name]) begin
      if (!(name inside {MACRO_NAMES}))
        $display("reset_xstate: macro %s is not one of the %0d", name, MACROS);
    end
    $display("reset_xstate: %0d of %0d macros found, %0d pins watched on %0d samples from clk_core edge %0d to %0d in reset, %0d unknown or 1",
             macros_matched, MACROS, macro_pins, macro_samples, window_first_edge, window_last_edge, macro_faults);

    // Release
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

    // Summarize by macro pin
    macro_bad_pins = 0;
    foreach (macro_bad_count[name]) begin
      if (macro_bad_pins < REPORT_LIMIT)
        $display("reset_xstate: %s unknown or 1 on %0d samples in reset, first at %0.3f ns",
                 name, macro_bad_count[name], macro_first_bad_ns[name]);
      macro_bad_pins = macro_bad_pins + 1;
    end

    // Verdict
    failures = 0;
    if (edges == 0) begin
      $display("reset_xstate: FAIL, no clock edge was seen after reset");
      failures = failures + 1;
    end
    if (unknown != 0) begin
      $display("reset_xstate: FAIL, %0d unknown values on %0d edges", unknown, edges);
      failures = failures + 1;
    end
    if (macros_matched != MACROS || macro_found.num() != MACROS) begin
      $display("reset_xstate: FAIL, %0d of %0d macros found, %0d watched", macros_matched, MACROS, macro_found.num());
      failures = failures + 1;
    end
    if (window_last_edge <= window_first_edge) begin
      $display("reset_xstate: FAIL, clk_core did not run in reset from edge %0d", GATES_CLOSED_EDGE);
      failures = failures + 1;
    end

    // A watch that missed a wake would leave its pins unchecked
    if (macro_pin_samples != macro_pins * macro_samples) begin
      $display("reset_xstate: FAIL, %0d macro pin values read where %0d pins on %0d samples give %0d",
               macro_pin_samples, macro_pins, macro_samples, macro_pins * macro_samples);
      failures = failures + 1;
    end
    if (macro_faults != 0) begin
      $display("reset_xstate: FAIL, %0d macro pins unknown or 1 in reset, %0d values in all", macro_bad_pins, macro_faults);
      failures = failures + 1;
    end

    if (failures != 0)
      $error("reset check failed");
    else
      $display("reset_xstate: PASS, %0d control outputs known on all %0d edges, %0d macro pins at 0 on all %0d samples in reset",
               OUTPUTS, edges, macro_pins, macro_samples);
    $finish;
  end

endmodule

// Macro pins in reset
module reset_xstate_macro_watch (
  input clk,
  input ce_in
);

  initial
    reset_xstate_tb.macro_register($sformatf("%m"), 2);

  always @(reset_xstate_tb.macro_sample) begin
    reset_xstate_tb.macro_check($sformatf("%m"), "ce_in", ce_in);
    reset_xstate_tb.macro_check($sformatf("%m"), "clk", clk);
  end

endmodule

bind fakeram7_256x32 reset_xstate_macro_watch u_reset_watch (.clk(clk), .ce_in(ce_in));
bind fakeram7_64x256 reset_xstate_macro_watch u_reset_watch (.clk(clk), .ce_in(ce_in));
bind fakeram7_128x64 reset_xstate_macro_watch u_reset_watch (.clk(clk), .ce_in(ce_in));
bind fakeram_256x128 reset_xstate_macro_watch u_reset_watch (.clk(clk), .ce_in(ce_in));
