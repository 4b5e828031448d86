// Control units bench

module control_tb;

    // Clocks
    logic clk_core = 1'b0;
    logic clk_cfg = 1'b0;
    logic clk_isp = 1'b0;

    initial begin
        forever begin
            #455;
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #454;
            clk_core = 1'b0;
        end
    end

    initial begin
        #1237;
        forever begin
            clk_isp = ~clk_isp;
            #2500;
        end
    end

    logic core_reset = 1'b1;
    logic cfg_reset = 1'b1;
    logic isp_reset = 1'b1;
    logic scan_en = 1'b0;

    // Check bookkeeping
    int passed = 0;
    int failed = 0;
    string section = "start";

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%s: %s", section, what);
        end
    endtask

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    logic [31:0] core_random = 32'h1234_5678;
    logic [31:0] cfg_random = 32'h0BAD_F00D;

    // Configuration port
    logic [11:0]  cfg_awaddr = '0;
    logic         cfg_awvalid = 1'b0;
    wire          cfg_awready;
    logic [31:0]  cfg_wdata = '0;
    logic [3:0]   cfg_wstrb = '0;
    logic         cfg_wvalid = 1'b0;
    wire          cfg_wready;
    wire  [1:0]   cfg_bresp;
    wire          cfg_bvalid;
    logic         cfg_bready = 1'b1;
    logic [11:0]  cfg_araddr = '0;
    logic         cfg_arvalid = 1'b0;
    wire          cfg_arready;
    wire  [31:0]  cfg_rdata;
    wire  [1:0]   cfg_rresp;
    wire          cfg_rvalid;
    logic         cfg_rready = 1'b1;

    wire          enable;
    wire  [11:0]  frame_height;
    wire  [23:0]  min_weight;
    wire  [15:0]  ecc_limit;
    wire  [19:0]  row_band;
    wire  [19:0]  disp_min;
    wire  [19:0]  disp_max;
    wire  [7:0]   pair_lines;
    wire  [19:0]  cal_cx;
    wire  [19:0]  cal_cy;
    wire  [23:0]  cal_fb;
    wire  [15:0]  cal_kf;
    wire  [3:0]   side_shift;
    wire  [4:0]   pivot_shift;

    logic         thr_req_l = 1'b0;
    wire          thr_ack_l;
    wire  [10:0]  thr_data_l;
    logic         thr_req_r = 1'b0;
    wire          thr_ack_r;
    wire  [10:0]  thr_data_r;

    wire  [511:0] status_words;

    eider_cfg u_cfg (
        .clk          (clk_cfg),
        .reset        (cfg_reset),
        .scan_en      (scan_en),
        .cfg_awaddr   (cfg_awaddr),
        .cfg_awvalid  (cfg_awvalid),
        .cfg_awready  (cfg_awready),
        .cfg_wdata    (cfg_wdata),
        .cfg_wstrb    (cfg_wstrb),
        .cfg_wvalid   (cfg_wvalid),
        .cfg_wready   (cfg_wready),
        .cfg_bresp    (cfg_bresp),
        .cfg_bvalid   (cfg_bvalid),
        .cfg_bready   (cfg_bready),
        .cfg_araddr   (cfg_araddr),
        .cfg_arvalid  (cfg_arvalid),
        .cfg_arready  (cfg_arready),
        .cfg_rdata    (cfg_rdata),
        .cfg_rresp    (cfg_rresp),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rready   (cfg_rready),
        .enable       (enable),
        .frame_height (frame_height),
        .min_weight   (min_weight),
        .ecc_limit    (ecc_limit),
        .row_band     (row_band),
        .disp_min     (disp_min),
        .disp_max     (disp_max),
        .pair_lines   (pair_lines),
        .cal_cx       (cal_cx),
        .cal_cy       (cal_cy),
        .cal_fb       (cal_fb),
        .cal_kf       (cal_kf),
        .side_shift   (side_shift),
        .pivot_shift  (pivot_shift),
        .thr_req_l    (thr_req_l),
        .thr_ack_l    (thr_ack_l),
        .thr_data_l   (thr_data_l),
        .thr_req_r    (thr_req_r),
        .thr_ack_r    (thr_ack_r),
        .thr_data_r   (thr_data_r),
        .status_words (status_words)
    );

    // Core side
    logic [18:0]  events = '0;
    logic         load_busy = 1'b0;
    logic         commit = 1'b0;
    logic         pose_valid = 1'b0;
    logic [9:0]   frame_targets = '0;
    logic [9:0]   frame_matches = '0;
    logic [7:0]   frame_flags = '0;
    logic [15:0]  solve_cycles = '0;
    logic [15:0]  pass_cycles = '0;
    logic [15:0]  step_cycles = '0;
    logic [161:0] pose_r = '0;
    logic [71:0]  pose_t = '0;
    logic [1:0]   pose_flags = '0;

    wire          rd_en;
    wire  [8:0]   rd_addr;
    wire          rd_grant;
    logic         rd_valid;
    logic [127:0] rd_data;

    wire  [127:0] res_tdata;
    wire          res_tvalid;
    logic         res_tready = 1'b0;
    wire          res_tuser;
    wire          res_tlast;
    wire          res_done;
    wire          ev_frame;
    wire          list_release;

    eider_result_sender u_res (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .frame_targets (frame_targets),
        .frame_matches (frame_matches),
        .frame_flags   (frame_flags),
        .rd_en         (rd_en),
        .rd_addr       (rd_addr),
        .rd_grant      (rd_grant),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .pose_valid    (pose_valid),
        .pose_r        (pose_r),
        .pose_t        (pose_t),
        .pose_flags    (pose_flags),
        .solve_cycles  (solve_cycles),
        .res_tdata     (res_tdata),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .res_tuser     (res_tuser),
        .res_tlast     (res_tlast),
        .res_done      (res_done),
        .ev_frame      (ev_frame)
    );

    eider_list_release u_release (
        .clk          (clk_core),
        .reset        (core_reset),
        .commit       (commit),
        .res_done     (res_done),
        .list_release (list_release)
    );

    eider_status u_status (
        .clk             (clk_core),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .ev_blob_l       (events[0]),
        .ev_blob_r       (events[1]),
        .ev_taint_l      (events[2]),
        .ev_taint_r      (events[3]),
        .ev_run_drop_l   (events[4]),
        .ev_run_drop_r   (events[5]),
        .ev_slot_drop_l  (events[6]),
        .ev_slot_drop_r  (events[7]),
        .ev_shape_reject (events[8]),
        .ev_pair_reject  (events[9]),
        .ev_range_reject (events[10]),
        .ev_queue_drop   (events[11]),
        .ev_list_drop    (events[12]),
        .ev_short_l      (events[13]),
        .ev_short_r      (events[14]),
        .ev_long_l       (events[15]),
        .ev_long_r       (events[16]),
        .ev_load_error   (events[17]),
        .ev_frame        (ev_frame),
        .load_busy       (load_busy),
        .commit          (commit),
        .list_release    (list_release),
        .pose_valid      (pose_valid),
        .frame_targets   (frame_targets),
        .frame_matches   (frame_matches),
        .solve_cycles    (solve_cycles),
        .pass_cycles     (pass_cycles),
        .step_cycles     (step_cycles),
        .pose_flags      (pose_flags),
        .status_words    (status_words)
    );

    // Register addresses and fields
    localparam int CONTROL_COUNT = 17;
    logic [31:0] field_mask [CONTROL_COUNT];
    logic [31:0] reset_value [CONTROL_COUNT];
    logic [31:0] shadow [CONTROL_COUNT];

    initial begin
        field_mask = '{32'hFFFF_FFFF, 32'h1, 32'hFFF, 32'h3FF, 32'h3FF, 32'hFF_FFFF, 32'hFFFF,
                       32'hF_FFFF, 32'hF_FFFF, 32'hF_FFFF, 32'hFF, 32'hF_FFFF, 32'hF_FFFF,
                       32'hFF_FFFF, 32'hFFFF, 32'hF, 32'h1F};
        reset_value = '{32'h5254_5431, 32'd0, 32'd3000, 32'd512, 32'd512, 32'd64, 32'h5C29,
                        32'h00200, 32'h00100, 32'h40000, 32'd8, 32'h7D000, 32'h5DC00,
                        32'h2DC6C0, 32'h1F40, 32'd4, 32'd20};
    end

    function automatic logic [31:0] control_output(input int index);
        case (index)
            1: return {31'd0, enable};
            2: return {20'd0, frame_height};
            3: return {22'd0, u_cfg.thresh_l};
            4: return {22'd0, u_cfg.thresh_r};
            5: return {8'd0, min_weight};
            6: return {16'd0, ecc_limit};
            7: return {12'd0, row_band};
            8: return {12'd0, disp_min};
            9: return {12'd0, disp_max};
            10: return {24'd0, pair_lines};
            11: return {12'd0, cal_cx};
            12: return {12'd0, cal_cy};
            13: return {8'd0, cal_fb};
            14: return {16'd0, cal_kf};
            15: return {28'd0, side_shift};
            16: return {27'd0, pivot_shift};
            default: return 32'h5254_5431;
        endcase
    endfunction

    // AXI4-Lite rules at every edge
    always @(negedge clk_cfg) begin
        if (cfg_awready !== cfg_wready)
            check(1'b0, "awready and wready differ");
        if (cfg_reset && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
            check(1'b0, "ready or valid high in reset");
        if (!cfg_reset && cfg_bvalid && cfg_bresp !== 2'b00)
            check(1'b0, "write answered other than OKAY");
    end

    // Write with the exact cycle timing
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        int cycles;
        @(negedge clk_cfg);
        cfg_awaddr = address;
        cfg_wdata = data;
        cfg_wstrb = strobe;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        cycles = 0;
        forever begin
            @(negedge clk_cfg);
            cycles++;
            if (cfg_awready)
                break;
            if (cycles > 20) begin
                check(1'b0, $sformatf("write to 0x%03x never accepted", address));
                break;
            end
        end
        check(cycles == 1, $sformatf("write ready after %0d cycles", cycles));
        @(negedge clk_cfg);
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_awaddr = 12'hFFF;
        cfg_wdata = 32'hDEAD_BEEF;
        check(cfg_bvalid == 1'b1, "bvalid not in the cycle after the handshake");
        while (!cfg_bvalid)
            @(negedge clk_cfg);
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int cycles;
        @(negedge clk_cfg);
        cfg_araddr = address;
        cfg_arvalid = 1'b1;
        cycles = 0;
        forever begin
            @(negedge clk_cfg);
            cycles++;
            if (cfg_arready)
                break;
            if (cycles > 20) begin
                check(1'b0, $sformatf("read of 0x%03x never accepted", address));
                break;
            end
        end
        check(cycles == 1, $sformatf("read ready after %0d cycles", cycles));
        @(negedge clk_cfg);
        cfg_arvalid = 1'b0;
        cfg_araddr = 12'hFFF;
        check(cfg_rvalid == 1'b1, "rvalid not in the cycle after the handshake");
        while (!cfg_rvalid)
            @(negedge clk_cfg);
        data = cfg_rdata;
        response = cfg_rresp;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        check(data === expected && response === expected_response,
              $sformatf("read 0x%03x gave 0x%08x/%0d, expected 0x%08x/%0d", address, data, response, expected, expected_response));
    endtask

    // Front ends pulling the thresholds
    logic        fe_ack_meta_l;
    logic        fe_ack_l;
    logic [10:0] fe_copy_l;
    int          fe_pulls_l;
    logic        fe_ack_meta_r;
    logic        fe_ack_r;
    logic [10:0] fe_copy_r;
    int          fe_pulls_r;

    always @(posedge clk_isp) begin
        if (isp_reset) begin
            thr_req_l <= 1'b0;
            fe_ack_meta_l <= 1'b0;
            fe_ack_l <= 1'b0;
            fe_copy_l <= 11'h7FF;
            fe_pulls_l <= 0;
            thr_req_r <= 1'b0;
            fe_ack_meta_r <= 1'b0;
            fe_ack_r <= 1'b0;
            fe_copy_r <= 11'h7FF;
            fe_pulls_r <= 0;
        end else begin
            fe_ack_meta_l <= thr_ack_l;
            fe_ack_l <= fe_ack_meta_l;
            if (fe_ack_l == thr_req_l) begin
                fe_copy_l <= thr_data_l;
                thr_req_l <= ~thr_req_l;
                fe_pulls_l <= fe_pulls_l + 1;
            end
            fe_ack_meta_r <= thr_ack_r;
            fe_ack_r <= fe_ack_meta_r;
            if (fe_ack_r == thr_req_r) begin
                fe_copy_r <= thr_data_r;
                thr_req_r <= ~thr_req_r;
                fe_pulls_r <= fe_pulls_r + 1;
            end
        end
    end

    // Held data may change only with its acknowledge
    logic [10:0] last_data_l;
    logic [10:0] last_data_r;
    logic        last_ack_l;
    logic        last_ack_r;

    always @(negedge clk_cfg) begin
        if (!cfg_reset && thr_data_l !== last_data_l && thr_ack_l === last_ack_l)
            check(1'b0, "thr_data_l changed without its acknowledge");
        if (!cfg_reset && thr_data_r !== last_data_r && thr_ack_r === last_ack_r)
            check(1'b0, "thr_data_r changed without its acknowledge");
        last_data_l <= thr_data_l;
        last_data_r <= thr_data_r;
        last_ack_l <= thr_ack_l;
        last_ack_r <= thr_ack_r;
    end

    // Resets, each released just after its own edge
    task automatic pulse_core_reset(input int cycles);
        @(posedge clk_core);
        #1;
        core_reset = 1'b1;
        repeat (cycles) @(posedge clk_core);
        #1;
        core_reset = 1'b0;
    endtask

    task automatic pulse_cfg_reset(input int cycles);
        @(posedge clk_cfg);
        #1;
        cfg_reset = 1'b1;
        repeat (cycles) @(posedge clk_cfg);
        #1;
        cfg_reset = 1'b0;
    endtask

    task automatic wait_ns(input int nanoseconds);
        repeat (nanoseconds) #1000;
    endtask

    task automatic check_controls;
        for (int index = 1; index < CONTROL_COUNT; index++)
            check(control_output(index) === shadow[index], $sformatf("output of register %0d is 0x%08x, expected 0x%08x", index, control_output(index), shadow[index]));
    endtask

    task automatic read_all_controls;
        for (int index = 0; index < CONTROL_COUNT; index++)
            expect_read(12'(4 * index), shadow[index], 2'b00);
    endtask

    // Register file
    task automatic test_registers;
        logic [31:0] value;
        logic [31:0] data;
        logic [1:0] response;

        section = "registers";
        $display("[%0t] %s: reset values", $time, section);
        for (int index = 0; index < CONTROL_COUNT; index++)
            shadow[index] = reset_value[index];
        read_all_controls();
        check_controls();

        $display("[%0t] %s: every register, all ones and random", $time, section);
        for (int index = 1; index < CONTROL_COUNT; index++) begin
            axi_write(12'(4 * index), 32'hFFFF_FFFF, 4'hF);
            shadow[index] = field_mask[index];
            expect_read(12'(4 * index), shadow[index], 2'b00);
            cfg_random = next_random(cfg_random);
            axi_write(12'(4 * index), cfg_random, 4'hF);
            shadow[index] = cfg_random & field_mask[index];
            expect_read(12'(4 * index), shadow[index], 2'b00);
        end
        check_controls();
        read_all_controls();

        $display("[%0t] %s: byte strobes", $time, section);
        for (int index = 1; index < CONTROL_COUNT; index++) begin
            for (int strobe = 0; strobe < 16; strobe += 5) begin
                logic [31:0] lanes;
                cfg_random = next_random(cfg_random);
                value = cfg_random;
                lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
                axi_write(12'(4 * index), value, 4'(strobe));
                shadow[index] = ((shadow[index] & ~lanes) | (value & lanes)) & field_mask[index];
                expect_read(12'(4 * index), shadow[index], 2'b00);
            end
        end
        read_all_controls();
        check_controls();

        $display("[%0t] %s: unmapped and read-only addresses", $time, section);
        expect_read(12'h044, 32'd0, 2'b10);
        expect_read(12'h0FC, 32'd0, 2'b10);
        expect_read(12'h140, 32'd0, 2'b10);
        expect_read(12'h800, 32'd0, 2'b10);
        expect_read(12'hFFC, 32'd0, 2'b10);
        axi_write(12'h044, 32'hFFFF_FFFF, 4'hF);
        axi_write(12'h140, 32'hFFFF_FFFF, 4'hF);
        axi_write(12'hFFC, 32'hFFFF_FFFF, 4'hF);
        axi_write(12'h000, 32'h0000_0000, 4'hF);
        axi_write(12'h104, 32'hFFFF_FFFF, 4'hF);
        read_all_controls();
        check_controls();
        expect_read(12'h104, 32'd0, 2'b00);

        $display("[%0t] %s: low address bits ignored", $time, section);
        expect_read(12'h00B, shadow[2], 2'b00);
        axi_write(12'h017, 32'h0012_3456, 4'hF);
        shadow[5] = 32'h0012_3456;
        expect_read(12'h014, shadow[5], 2'b00);

        $display("[%0t] %s: write and read of one register in one cycle", $time, section);
        value = shadow[3] ^ 32'h155;
        @(negedge clk_cfg);
        cfg_awaddr = 12'h00C;
        cfg_wdata = value;
        cfg_wstrb = 4'hF;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        cfg_araddr = 12'h00C;
        cfg_arvalid = 1'b1;
        @(negedge clk_cfg);
        check(cfg_awready && cfg_arready, "write and read not accepted together");
        @(negedge clk_cfg);
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        check(cfg_rvalid && cfg_bvalid, "responses not in the next cycle");
        check(cfg_rdata === shadow[3], $sformatf("same-cycle read gave 0x%08x, expected the old 0x%08x", cfg_rdata, shadow[3]));
        shadow[3] = value & field_mask[3];
        expect_read(12'h00C, shadow[3], 2'b00);

        $display("[%0t] %s: held responses", $time, section);
        cfg_bready = 1'b0;
        axi_write(12'h028, 32'h0000_0033, 4'hF);
        shadow[10] = 32'h33;
        @(negedge clk_cfg);
        cfg_awaddr = 12'h028;
        cfg_wdata = 32'h44;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        repeat (4) begin
            @(negedge clk_cfg);
            check(cfg_bvalid && !cfg_awready, "second write taken while a response waits");
        end
        cfg_bready = 1'b1;
        @(negedge clk_cfg);
        check(!cfg_bvalid, "bvalid stayed after bready");
        @(negedge clk_cfg);
        check(cfg_awready, "second write not taken after the response");
        @(negedge clk_cfg);
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        shadow[10] = 32'h44;
        check(cfg_bvalid, "second write not answered");
        cfg_rready = 1'b0;
        axi_read(12'h028, data, response);
        check(data === 32'h44, "held read data");
        repeat (3) begin
            @(negedge clk_cfg);
            check(cfg_rvalid && cfg_rdata === 32'h44, "rvalid or rdata moved while held");
        end
        cfg_rready = 1'b1;
        @(negedge clk_cfg);
        check(!cfg_rvalid, "rvalid stayed after rready");
        check_controls();
    endtask

    // Configuration reset with an access in its first cycle
    task automatic test_cfg_reset;
        section = "cfg reset";
        $display("[%0t] %s: reset during a write, then a write and a read in the first cycle", $time, section);
        @(negedge clk_cfg);
        cfg_awaddr = 12'h004;
        cfg_wdata = 32'h1;
        cfg_wstrb = 4'hF;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        @(posedge clk_cfg);
        #1;
        cfg_reset = 1'b1;
        repeat (4) @(posedge clk_cfg);
        #1;
        cfg_reset = 1'b0;
        for (int index = 0; index < CONTROL_COUNT; index++)
            shadow[index] = reset_value[index];
        check_controls();
        cfg_awaddr = 12'h010;
        cfg_wdata = 32'h0000_0077;
        cfg_araddr = 12'h00C;
        cfg_arvalid = 1'b1;
        @(negedge clk_cfg);
        check(!cfg_awready && !cfg_arready, "ready high in the first cycle");
        @(negedge clk_cfg);
        check(cfg_awready && cfg_arready, "first-cycle access not accepted in cycle 1");
        @(negedge clk_cfg);
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        check(cfg_bvalid && cfg_rvalid, "first-cycle access not answered");
        check(cfg_rdata === 32'd512, "first-cycle read data");
        shadow[4] = 32'h77;
        check_controls();
        expect_read(12'h010, 32'h77, 2'b00);
    endtask

    // Threshold pulls through the synchronizers
    task automatic test_responders;
        int pulls;
        section = "responders";
        $display("[%0t] %s: reset values reach both front ends", $time, section);
        wait_ns(100);
        check(fe_copy_l === {1'b0, shadow[3][9:0]}, $sformatf("left copy 0x%03x", fe_copy_l));
        check(fe_copy_r === {1'b0, shadow[4][9:0]}, $sformatf("right copy 0x%03x", fe_copy_r));

        $display("[%0t] %s: a write reaches the front ends within 100 ns", $time, section);
        axi_write(12'h00C, 32'h0000_0155, 4'hF);
        axi_write(12'h010, 32'h0000_02AA, 4'hF);
        axi_write(12'h004, 32'h0000_0001, 4'hF);
        shadow[3] = 32'h155;
        shadow[4] = 32'h2AA;
        shadow[1] = 32'h1;
        pulls = fe_pulls_l;
        wait_ns(100);
        check(fe_copy_l === 11'h555, $sformatf("left copy 0x%03x after the write", fe_copy_l));
        check(fe_copy_r === 11'h6AA, $sformatf("right copy 0x%03x after the write", fe_copy_r));
        check(fe_pulls_l - pulls >= 5, $sformatf("only %0d pulls in 100 ns", fe_pulls_l - pulls));

        $display("[%0t] %s: clk_isp reset alone", $time, section);
        @(posedge clk_isp);
        #1;
        isp_reset = 1'b1;
        repeat (4) @(posedge clk_isp);
        #1;
        isp_reset = 1'b0;
        wait_ns(100);
        check(fe_copy_l === 11'h555 && fe_copy_r === 11'h6AA, "copies after the clk_isp reset");

        $display("[%0t] %s: clk_cfg reset alone returns the reset values", $time, section);
        pulse_cfg_reset(4);
        for (int index = 0; index < CONTROL_COUNT; index++)
            shadow[index] = reset_value[index];
        wait_ns(100);
        check(fe_copy_l === 11'h200 && fe_copy_r === 11'h200, $sformatf("copies 0x%03x 0x%03x after the clk_cfg reset", fe_copy_l, fe_copy_r));
        check_controls();
    endtask

    // Event counters
    int counts [16];

    task automatic clear_counts;
        for (int index = 0; index < 16; index++)
            counts[index] = 0;
    endtask

    function automatic int two(input logic a, input logic b);
        return int'(a) + int'(b);
    endfunction

    task automatic read_counters;
        for (int word = 1; word <= 12; word++)
            expect_read(12'(12'h100 + 4 * word), 32'(counts[word]), 2'b00);
    endtask

    task automatic test_status;
        logic [31:0] event_mask;

        section = "status";
        $display("[%0t] %s: counters after a core reset", $time, section);
        pulse_core_reset(4);
        clear_counts();
        expect_read(12'h100, 32'h1, 2'b00);
        read_counters();

        $display("[%0t] %s: random event pulses, pairs in one cycle", $time, section);
        for (int cycle = 0; cycle < 400; cycle++) begin
            @(negedge clk_core);
            core_random = next_random(core_random);
            event_mask = next_random(core_random);
            events = core_random[18:0] & event_mask[18:0];
            counts[2] += two(events[0], events[1]);
            counts[3] += two(events[2], events[3]);
            counts[4] += two(events[4], events[5]);
            counts[5] += two(events[6], events[7]);
            counts[6] += int'(events[8]);
            counts[7] += int'(events[9]);
            counts[8] += int'(events[10]);
            counts[9] += two(events[11], events[12]);
            counts[10] += two(events[13], events[14]);
            counts[11] += two(events[15], events[16]);
            counts[12] += int'(events[17]);
        end
        @(negedge clk_core);
        events = '0;
        read_counters();

        $display("[%0t] %s: STATUS bits and last-frame figures", $time, section);
        load_busy = 1'b1;
        expect_read(12'h100, 32'h5, 2'b00);
        load_busy = 1'b0;
        @(negedge clk_core);
        frame_targets = 10'd512;
        frame_matches = 10'd301;
        solve_cycles = 16'd13560;
        pass_cycles = 16'd530;
        step_cycles = 16'd220;
        pose_flags = 2'b10;
        commit = 1'b1;
        @(negedge clk_core);
        commit = 1'b0;
        pose_valid = 1'b1;
        @(negedge clk_core);
        pose_valid = 1'b0;
        pose_flags = 2'b01;
        expect_read(12'h100, 32'h3, 2'b00);
        solve_cycles = 16'hFFFF;
        pass_cycles = 16'hFFFF;
        frame_targets = 10'd0;
        expect_read(12'h134, {4'd0, 2'b10, 10'd301, 6'd0, 10'd512}, 2'b00);
        pose_flags = 2'b00;
        expect_read(12'h138, 32'd13560, 2'b00);
        expect_read(12'h13C, {16'd220, 16'd530}, 2'b00);

        $display("[%0t] %s: a read sampled in the first cycle of a core reset", $time, section);
        check(counts[2] > 0, "no blobs counted");
        @(negedge clk_cfg);
        cfg_araddr = 12'h108;
        cfg_arvalid = 1'b1;
        @(negedge clk_cfg);
        #1;
        core_reset = 1'b1;
        check(cfg_arready, "read not accepted");
        @(negedge clk_cfg);
        cfg_arvalid = 1'b0;
        check(cfg_rvalid && cfg_rdata === 32'd0, $sformatf("read in the first reset cycle gave 0x%08x", cfg_rdata));
        @(posedge clk_core);
        #1;
        core_reset = 1'b0;

        $display("[%0t] %s: reads while the core is in reset", $time, section);
        @(posedge clk_core);
        #1;
        core_reset = 1'b1;
        expect_read(12'h100, 32'd0, 2'b00);
        expect_read(12'h108, 32'd0, 2'b00);
        expect_read(12'h134, 32'd0, 2'b00);
        @(posedge clk_core);
        #1;
        core_reset = 1'b0;
        clear_counts();
        expect_read(12'h100, 32'h1, 2'b00);
        read_counters();
    endtask

    // Result packets from the case file
    localparam int CASE_WORDS = 4096;
    localparam int READ_DELAY = 3;
    logic [255:0] case_words [CASE_WORDS];
    logic [127:0] entries [512];
    logic [129:0] expected_beats [520];

    logic port_busy = 1'b0;

    assign rd_grant = rd_en & ~port_busy;

    // List port, data three cycles after a grant, in order
    logic [127:0] read_data [READ_DELAY];
    logic         read_valid [READ_DELAY];
    int           reads_in_flight;

    always @(posedge clk_core) begin
        for (int k = 1; k < READ_DELAY; k++) begin
            read_valid[k] <= read_valid[k - 1];
            read_data[k] <= read_data[k - 1];
        end
        read_valid[0] <= rd_en && rd_grant && !core_reset;
        read_data[0] <= entries[rd_addr];
    end

    always @(*) begin
        rd_valid = read_valid[READ_DELAY - 1] && !core_reset;
        rd_data = rd_valid ? read_data[READ_DELAY - 1] : {core_random, ~core_random, core_random, ~core_random};
    end

    // Count the reads on their way, which the sender must leave room for
    always @(negedge clk_core) begin
        reads_in_flight = int'(read_valid[0]) + int'(read_valid[1]) + int'(read_valid[2]);
        if (!core_reset && reads_in_flight + int'(u_res.pin_valid) + int'(u_res.queue_count) > 5)
            check(1'b0, $sformatf("%0d beats held or on their way, more than the sender holds", reads_in_flight + int'(u_res.pin_valid) + int'(u_res.queue_count)));
    end

    int frames_completed = 0;

    always @(negedge clk_core) begin
        if (core_reset)
            frames_completed = 0;
        else if (ev_frame)
            frames_completed++;
    end

    task automatic run_packet(input int index, inout int position);
        logic [255:0] header;
        int n_targets;
        int n_matches;
        int options;
        int cut;
        int expected_count;
        int received;
        int cycle;
        int releases;
        int res_done_cycle;
        int release_cycle;
        int pose0_expected;
        logic [7:0] flags;
        logic [1:0] pose_flag_bits;
        logic [15:0] cycles_field;
        logic [161:0] rotation;
        logic [71:0] translation;
        logic [129:0] seen;
        logic held;
        logic [129:0] held_beat;

        header = case_words[position];
        rotation = case_words[position + 1][161:0];
        translation = case_words[position + 2][71:0];
        n_targets = int'(header[9:0]);
        n_matches = int'(header[19:10]);
        flags = header[27:20];
        pose_flag_bits = header[29:28];
        cycles_field = header[45:30];
        options = int'(header[85:78]);
        cut = int'(header[101:86]);
        position += 3;
        for (int entry = 0; entry < n_targets; entry++)
            entries[entry] = case_words[position + entry][127:0];
        position += n_targets;
        for (int beat = 0; beat < n_targets + 3; beat++)
            expected_beats[beat] = case_words[position + beat][129:0];
        position += n_targets + 3;
        expected_count = cut > 0 ? cut : n_targets + 3;

        section = $sformatf("packet %0d", index);
        $display("[%0t] %s: %0d targets, %0d matched, options 0x%0x%s", $time, section,
                 n_targets, n_matches, options, cut > 0 ? $sformatf(", cut after %0d beats", cut) : "");

        if ((options & 8) != 0)
            pulse_core_reset(4);

        // The indexer commits the run, and the solver publishes its pose a cycle later
        @(negedge clk_core);
        frame_targets = 10'(n_targets);
        frame_matches = 10'(n_matches);
        frame_flags = flags;
        commit = 1'b1;
        @(negedge clk_core);
        commit = 1'b0;
        pose_valid = 1'b1;
        pose_r = rotation;
        pose_t = translation;
        pose_flags = pose_flag_bits;
        solve_cycles = cycles_field;

        received = 0;
        releases = 0;
        res_done_cycle = -1;
        release_cycle = -1;
        held = 1'b0;
        pose0_expected = n_targets > 0 ? n_targets + 6 : 4;
        for (cycle = 0; cycle < 20000; cycle++) begin
            if (cycle > 0)
                @(negedge clk_core);
            if (cycle == 1)
                pose_valid = 1'b0;
            if (index == 0 && cycle == 0)
                check(u_status.frame_active, "STATUS frame bit not set by the commit");

            core_random = next_random(core_random);
            port_busy = (options & 2) != 0 ? core_random[3] : 1'b0;
            res_tready = (options & 1) != 0 ? (core_random[9:8] != 2'b00) : 1'b1;

            // Held beats stay put
            if (held)
                check(res_tvalid && {res_tlast, res_tuser, res_tdata} === held_beat, "beat changed or withdrawn under back-pressure");
            held = res_tvalid && !res_tready;
            held_beat = {res_tlast, res_tuser, res_tdata};

            // Beats taken at the coming edge
            if (res_tvalid && res_tready) begin
                seen = {res_tlast, res_tuser, res_tdata};
                if (received >= expected_count) begin
                    check(1'b0, "beat after the end of the packet");
                end else begin
                    check(seen === expected_beats[received],
                          $sformatf("beat %0d is %0x, expected %0x", received, seen, expected_beats[received]));
                    if ((options & 4) != 0) begin
                        if (received == 0)
                            check(cycle == 2, $sformatf("header at cycle %0d", cycle));
                        else if (received <= n_targets)
                            check(cycle == received + 5, $sformatf("target %0d at cycle %0d, expected %0d", received - 1, cycle, received + 5));
                        else if (received == n_targets + 1)
                            check(cycle == pose0_expected, $sformatf("pose beat 0 at cycle %0d, expected %0d", cycle, pose0_expected));
                        else
                            check(cycle == pose0_expected + 1, $sformatf("pose beat 1 at cycle %0d", cycle));
                    end
                end
                received++;
            end

            if (res_done) begin
                check(res_done_cycle < 0, "second res_done");
                res_done_cycle = cycle;
            end
            if (list_release) begin
                releases++;
                release_cycle = cycle;
                check(res_done_cycle == cycle - 1, "list release not in the cycle after res_done");
            end

            // Cut the packet with a core reset
            if (cut > 0 && received == cut) begin
                @(posedge clk_core);
                #1;
                core_reset = 1'b1;
                #1;
                check(res_tvalid == 1'b0, "res_tvalid high in the first cycle of reset");
                pose_valid = 1'b0;
                res_tready = 1'b1;
                repeat (3) begin
                    @(negedge clk_core);
                    check(res_tvalid == 1'b0 && list_release == 1'b0, "outputs active in reset");
                end
                @(posedge clk_core);
                #1;
                core_reset = 1'b0;
                break;
            end

            if (received == expected_count && releases > 0) begin
                repeat (4) begin
                    @(negedge clk_core);
                    check(!res_tvalid && !list_release && !res_done && !rd_en, "activity after the packet");
                end
                break;
            end
        end

        pose_valid = 1'b0;
        pose_flags = ~pose_flag_bits;
        solve_cycles = ~cycles_field;
        port_busy = 1'b0;
        res_tready = 1'b0;
        check(cycle < 20000, "packet timed out");
        check(received == expected_count, $sformatf("%0d beats, expected %0d", received, expected_count));
        if (cut == 0) begin
            check(releases == 1, $sformatf("%0d list releases", releases));
            check(res_done_cycle >= 0, "no res_done");
        end

        // The indexer drops its held counts after the release
        frame_targets = 10'h3FF;
        frame_matches = 10'h3FF;
        frame_flags = 8'hFF;

        if (index == 0)
            expect_read(12'h100, 32'h1, 2'b00);
    endtask

    task automatic test_packets;
        int position;
        int case_count;
        string path;

        section = "packets";
        if (!$value$plusargs("cases=%s", path))
            path = "tests/cases/unit_control/packets.hex";
        $display("[%0t] %s: reading %s", $time, section, path);
        $readmemh(path, case_words);
        case_count = int'(case_words[0]);
        check(case_count > 0 && case_count < 64, $sformatf("case count %0d", case_count));
        position = 1;
        for (int index = 0; index < case_count; index++)
            run_packet(index, position);

        section = "packets";
        $display("[%0t] %s: FRAMES and last-frame figures", $time, section);
        expect_read(12'h104, 32'(frames_completed), 2'b00);
        check(frames_completed == 4, $sformatf("%0d frames since the cut", frames_completed));
    endtask

    // Watchdog
    initial begin
        #400_000_000;
        $error("watchdog: the bench hung in %s", section);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("CONTROL FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        $display("[%0t] control bench starts", $time);
        repeat (6) @(posedge clk_cfg);
        #1;
        core_reset = 1'b0;
        cfg_reset = 1'b0;
        isp_reset = 1'b0;

        section = "reset";
        $display("[%0t] %s: no control output unknown after reset", $time, section);
        check(!$isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rresp, cfg_rdata}), "configuration port unknown");
        check(!$isunknown({enable, frame_height, min_weight, ecc_limit, row_band, disp_min, disp_max, pair_lines}), "control registers unknown");
        check(!$isunknown({cal_cx, cal_cy, cal_fb, cal_kf, side_shift, pivot_shift}), "calibration registers unknown");
        check(!$isunknown({thr_ack_l, thr_data_l, thr_ack_r, thr_data_r}), "threshold responders unknown");
        check(!$isunknown(status_words), "status words unknown");
        check(!$isunknown({res_tvalid, res_tuser, res_tlast, rd_en, rd_addr, res_done, ev_frame, list_release}), "result sender unknown");

        test_registers();
        test_cfg_reset();
        test_responders();
        test_status();
        test_packets();

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("CONTROL PASS");
            $finish;
        end else begin
            $display("CONTROL FAIL");
            $fatal(1, "%0d checks failed", failed);
        end
    end

endmodule
