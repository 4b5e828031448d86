// Pixel path unit bench

`timescale 1ps/1ps

module tb_pixel_path;

    localparam DEPTH = 32768;

    // Code the stimulus commands
    localparam CMD_END    = 4'd0;
    localparam CMD_CONFIG = 4'd1;
    localparam CMD_BEAT   = 4'd2;
    localparam CMD_GAP    = 4'd3;
    localparam CMD_DRAIN  = 4'd4;
    localparam CMD_RESET  = 4'd5;
    localparam CMD_CHECK  = 4'd6;
    localparam CMD_STALLS = 4'd7;

    // Run the core at 909 ps, the configuration at half of it and the ISP at 5 ns
    reg clk_core = 1'b0;
    reg clk_cfg  = 1'b0;
    reg clk_isp  = 1'b0;

    always begin
        #454 clk_core = 1'b1;
        #455 clk_core = 1'b0;
    end

    always @(posedge clk_core) clk_cfg <= ~clk_cfg;

    initial begin
        #1237;
        forever #2500 clk_isp = ~clk_isp;
    end

    // Synchronize the reset in each domain
    reg  rst_n = 1'b0;
    wire isp_reset;
    wire core_reset;
    wire cfg_reset;

    eider_reset_sync u_rst_isp (
        .clk       (clk_isp),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .enter     (1'b1),
        .synced    (),
        .reset     (isp_reset)
    );

    eider_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .enter     (1'b1),
        .synced    (),
        .reset     (core_reset)
    );

    eider_reset_sync u_rst_cfg (
        .clk       (clk_cfg),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .enter     (1'b1),
        .synced    (),
        .reset     (cfg_reset)
    );

    // Answer the threshold requests as the configuration unit does
    reg        cfg_enable    = 1'b0;
    reg [9:0]  cfg_threshold = 10'd512;
    reg [11:0] frame_height  = 12'd8;
    wire       thr_req;
    wire       thr_req_sync;
    reg        thr_ack;
    reg [10:0] thr_data;

    eider_sync u_req_sync (
        .clk   (clk_cfg),
        .reset (cfg_reset),
        .d     (thr_req),
        .q     (thr_req_sync)
    );

    always @(posedge clk_cfg) begin
        if (cfg_reset) begin
            thr_ack  <= 1'b0;
            thr_data <= 11'd512;
        end else if (thr_req_sync != thr_ack) begin
            thr_data <= {cfg_enable, cfg_threshold};
            thr_ack  <= thr_req_sync;
        end
    end

    // Instantiate the pixel path
    reg  [39:0]  pix_tdata  = 40'd0;
    reg          pix_tvalid = 1'b0;
    reg          pix_tuser  = 1'b0;
    reg          pix_tlast  = 1'b0;
    wire         pix_tready;
    reg          blob_ready = 1'b1;

    wire         blob_valid;
    wire [1:0]   blob_kind;
    wire [11:0]  blob_line;
    wire [3:0]   blob_flags;
    wire [23:0]  blob_m00;
    wire [35:0]  blob_m10;
    wire [35:0]  blob_m01;
    wire [47:0]  blob_m20;
    wire [47:0]  blob_m11;
    wire [47:0]  blob_m02;

    wire         run_valid;
    wire         run_ready;
    wire [2:0]   run_kind;
    wire [5:0]   run_label;
    wire [11:0]  run_x0;
    wire [11:0]  run_x1;
    wire [11:0]  run_y;
    wire [21:0]  run_sw;
    wire [33:0]  run_swx;
    wire [45:0]  run_swxx;
    wire         run_taint;
    wire [3:0]   run_flags;

    wire ev_run_drop;
    wire ev_short;
    wire ev_long;
    wire ev_blob;
    wire ev_taint;
    wire ev_slot_drop;

    pixel_path_pair dut (
        .clk_isp      (clk_isp),
        .isp_reset    (isp_reset),
        .pix_tdata    (pix_tdata),
        .pix_tvalid   (pix_tvalid),
        .pix_tready   (pix_tready),
        .pix_tuser    (pix_tuser),
        .pix_tlast    (pix_tlast),
        .thr_req      (thr_req),
        .thr_ack      (thr_ack),
        .thr_data     (thr_data),
        .clk_core     (clk_core),
        .core_reset   (core_reset),
        .scan_en      (1'b0),
        .frame_height (frame_height),
        .blob_valid   (blob_valid),
        .blob_ready   (blob_ready),
        .blob_kind    (blob_kind),
        .blob_line    (blob_line),
        .blob_flags   (blob_flags),
        .blob_m00     (blob_m00),
        .blob_m10     (blob_m10),
        .blob_m01     (blob_m01),
        .blob_m20     (blob_m20),
        .blob_m11     (blob_m11),
        .blob_m02     (blob_m02),
        .run_valid    (run_valid),
        .run_ready    (run_ready),
        .run_kind     (run_kind),
        .run_label    (run_label),
        .run_x0       (run_x0),
        .run_x1       (run_x1),
        .run_y        (run_y),
        .run_sw       (run_sw),
        .run_swx      (run_swx),
        .run_swxx     (run_swxx),
        .run_taint    (run_taint),
        .run_flags    (run_flags),
        .ev_run_drop  (ev_run_drop),
        .ev_short     (ev_short),
        .ev_long      (ev_long),
        .ev_blob      (ev_blob),
        .ev_taint     (ev_taint),
        .ev_slot_drop (ev_slot_drop)
    );

    // Load the case
    reg [63:0]  stimulus [0:4*DEPTH-1];
    reg [163:0] runs     [0:DEPTH-1];
    reg [259:0] blobs    [0:DEPTH-1];
    reg [31:0]  totals   [0:7];
    string      case_dir;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/unit_pixel_path/blobs";
        $readmemh({case_dir, "/stimulus.hex"}, stimulus);
        $readmemh({case_dir, "/runs.hex"}, runs);
        $readmemh({case_dir, "/blobs.hex"}, blobs);
        $readmemh({case_dir, "/counters.hex"}, totals);
        $display("pixel_path: case %s, %0d run beats and %0d blob beats expected",
                 case_dir, totals[0], totals[1]);
    end

    // Keep the checking state
    reg     checking = 1'b1;
    integer run_index = 0;
    integer blob_index = 0;
    integer errors = 0;
    integer frames = 0;
    integer count_blob = 0;
    integer count_taint = 0;
    integer count_run_drop = 0;
    integer count_slot_drop = 0;
    integer count_short = 0;
    integer count_long = 0;
    integer stall_cycles = 0;
    integer core_cycles = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 10)
            $display("pixel_path: MISMATCH at %0t: %s", $time, what);
    endtask

    // Compare the run stream with the model
    reg [163:0] run_expect;

    always @(posedge clk_core) begin
        if (run_valid && run_ready && checking) begin
            run_expect = runs[run_index];
            if (run_index >= totals[0])
                fail($sformatf("run beat %0d beyond the %0d expected", run_index, totals[0]));
            else if (run_kind !== run_expect[162:160])
                fail($sformatf("run beat %0d kind %0d, expected %0d", run_index, run_kind,
                               run_expect[162:160]));
            else if (run_kind == 3'd0 &&
                     ({run_x0, run_x1, run_y} !== {run_expect[151:140], run_expect[139:128],
                                                  run_expect[127:116]} ||
                      run_sw !== run_expect[113:92] || run_swx !== run_expect[89:56] ||
                      run_swxx !== run_expect[53:8] || run_taint !== run_expect[4]))
                fail($sformatf("RUN beat %0d: x %0d..%0d y %0d sw %0h swx %0h swxx %0h taint %0d, expected %h",
                               run_index, run_x0, run_x1, run_y, run_sw, run_swx, run_swxx,
                               run_taint, run_expect));
            else if (run_kind == 3'd1 && run_label !== run_expect[157:152])
                fail($sformatf("LINK beat %0d: label %0d, expected %0d", run_index, run_label,
                               run_expect[157:152]));
            else if (run_kind == 3'd2 && run_y !== run_expect[127:116])
                fail($sformatf("LINE_END beat %0d: line %0d, expected %0d", run_index, run_y,
                               run_expect[127:116]));
            else if (run_kind == 3'd3 &&
                     (run_y !== run_expect[127:116] || run_flags !== run_expect[3:0]))
                fail($sformatf("FRAME_END beat %0d: lines %0d flags %0h, expected %0d %0h",
                               run_index, run_y, run_flags, run_expect[127:116],
                               run_expect[3:0]));
            run_index = run_index + 1;
        end
    end

    // Compare the blob stream with the model
    reg [259:0] blob_expect;

    always @(posedge clk_core) begin
        if (blob_valid && blob_ready && checking) begin
            blob_expect = blobs[blob_index];
            if (blob_index >= totals[1])
                fail($sformatf("blob beat %0d beyond the %0d expected", blob_index, totals[1]));
            else if (blob_kind !== blob_expect[257:256])
                fail($sformatf("blob beat %0d kind %0d, expected %0d (line %0d)", blob_index,
                               blob_kind, blob_expect[257:256], blob_expect[255:244]));
            else if (blob_kind !== 2'd3 && blob_line !== blob_expect[255:244])
                fail($sformatf("blob beat %0d kind %0d: line %0d, expected %0d", blob_index,
                               blob_kind, blob_line, blob_expect[255:244]));
            else if (blob_kind == 2'd2 && blob_flags !== blob_expect[243:240])
                fail($sformatf("frame end beat %0d: flags %0h, expected %0h", blob_index,
                               blob_flags, blob_expect[243:240]));
            else if (blob_kind == 2'd0 &&
                     {blob_m02, blob_m11, blob_m20, blob_m01, blob_m10, blob_m00} !==
                     {blob_expect[47:0], blob_expect[95:48], blob_expect[143:96],
                      blob_expect[179:144], blob_expect[215:180], blob_expect[239:216]})
                fail($sformatf("blob beat %0d line %0d: m00 %0h m10 %0h m01 %0h m20 %0h m11 %0h m02 %0h, expected %h",
                               blob_index, blob_line, blob_m00, blob_m10, blob_m01, blob_m20,
                               blob_m11, blob_m02, blob_expect));
            if (blob_kind == 2'd2) begin
                frames = frames + 1;
                $display("pixel_path: frame %0d closed with %0d lines, flags %0h, at %0t",
                         frames, blob_line, blob_flags, $time);
            end
            blob_index = blob_index + 1;
        end
    end

    // Check that each stream holds its beat until it is taken
    reg [155:0] run_now;
    reg [257:0] blob_now;

    always @(*) begin
        run_now = {run_kind, 153'd0};
        case (run_kind)
            3'd0: run_now[152:0] = {6'd0, run_x0, run_x1, run_y, run_sw, run_swx, run_swxx,
                                    run_taint, 4'd0};
            3'd1: run_now[152:147] = run_label;
            3'd2: run_now[122:111] = run_y;
            3'd3: run_now[122:0] = {run_y, 107'd0, run_flags};
            default: ;
        endcase
        blob_now = {blob_kind, 256'd0};
        case (blob_kind)
            2'd0: blob_now[255:0] = {blob_line, 4'd0, blob_m00, blob_m10, blob_m01, blob_m20,
                                     blob_m11, blob_m02};
            2'd1: blob_now[255:244] = blob_line;
            2'd2: blob_now[255:240] = {blob_line, blob_flags};
            default: ;
        endcase
    end

    reg          run_waiting = 1'b0;
    reg [155:0]  run_held;
    reg          blob_waiting = 1'b0;
    reg [257:0]  blob_held;

    always @(posedge clk_core) begin
        if (!core_reset) begin
            if (run_waiting && !run_valid)
                fail("run_valid fell before its beat was taken");
            if (blob_waiting && !blob_valid)
                fail("blob_valid fell before its beat was taken");
            if (blob_waiting && blob_valid && blob_now !== blob_held)
                fail("blob beat changed before it was taken");
            if (run_waiting && run_valid && run_now !== run_held)
                fail("run beat changed before it was taken");
        end
        run_waiting  <= run_valid & ~run_ready & ~core_reset;
        run_held     <= run_now;
        blob_waiting <= blob_valid & ~blob_ready & ~core_reset;
        blob_held    <= blob_now;
    end

    // Check that no control output is unknown out of reset
    always @(posedge clk_core) begin
        if (!core_reset && $isunknown({run_valid, run_ready, blob_valid, ev_run_drop, ev_short,
                                       ev_long, ev_blob, ev_taint, ev_slot_drop}))
            fail("a control output of the core side is unknown");
        if (!core_reset && run_valid && $isunknown(run_kind))
            fail("run_kind is unknown");
        if (!core_reset && blob_valid && $isunknown(blob_kind))
            fail("blob_kind is unknown");
    end

    // Check that the moment table port serves one access a cycle
    always @(posedge clk_core) begin
        if (!core_reset && !$onehot0({dut.u_lab.u_moments.read_run, dut.u_lab.u_moments.read_source,
                                      dut.u_lab.u_moments.read_target,
                                      dut.u_lab.u_moments.apply_valid}))
            fail("two accesses met on the moment table port");
    end

    always @(posedge clk_isp) begin
        if (!isp_reset && $isunknown({pix_tready, thr_req}))
            fail("a control output of the pixel side is unknown");
    end

    // Back-pressure the blob stream about as the stereo unit does
    // Each blob holds the stream for 50 cycles, random cycles are lost, and
    // 200 cycles in every 5,000 stand for a wait on the other camera.
    reg [15:0] lfsr = 16'hace1;
    integer    blob_hold = 0;
    integer    seed;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            lfsr = seed[15:0] | 16'd1;
    end

    always @(negedge clk_core) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        core_cycles = core_cycles + 1;
        if (blob_hold > 0)
            blob_hold = blob_hold - 1;
        blob_ready = (blob_hold == 0) && (lfsr[2:0] != 3'd0) && (core_cycles % 5000 >= 200);
    end

    always @(posedge clk_core) begin
        if (blob_valid && blob_ready && blob_kind == 2'd0)
            blob_hold = 50;
    end

    // Count the events
    always @(posedge clk_core) begin
        if (checking) begin
            count_blob      = count_blob + ev_blob;
            count_taint     = count_taint + ev_taint;
            count_run_drop  = count_run_drop + ev_run_drop;
            count_slot_drop = count_slot_drop + ev_slot_drop;
            count_short     = count_short + ev_short;
            count_long      = count_long + ev_long;
        end
    end

    always @(posedge clk_isp) begin
        if (pix_tvalid && !pix_tready && !isp_reset)
            stall_cycles = stall_cycles + 1;
    end

    // Drive the pixel feed
    integer pc = 0;
    integer stall_mark = 0;
    integer wait_cycles;
    reg [63:0] word;
    reg        running = 1'b1;

    initial begin
        repeat (20) @(negedge clk_isp);
        rst_n = 1'b1;
        while (running) begin
            word = stimulus[pc];
            pc = pc + 1;
            case (word[63:60])
                CMD_CONFIG: begin
                    pix_tvalid    = 1'b0;
                    cfg_enable    = word[10];
                    cfg_threshold = word[9:0];
                    frame_height  = word[23:12];
                    repeat (40) @(negedge clk_isp);
                end
                CMD_BEAT: begin
                    pix_tvalid = 1'b1;
                    pix_tuser  = word[41];
                    pix_tlast  = word[40];
                    pix_tdata  = word[39:0];
                    @(posedge clk_isp);
                    while (!pix_tready)
                        @(posedge clk_isp);
                    @(negedge clk_isp);
                end
                CMD_GAP: begin
                    pix_tvalid = 1'b0;
                    repeat (word[31:0]) @(negedge clk_isp);
                end
                CMD_DRAIN: begin
                    pix_tvalid = 1'b0;
                    wait_cycles = 0;
                    while (blob_index < word[31:0] && wait_cycles < 200000) begin
                        @(posedge clk_isp);
                        wait_cycles = wait_cycles + 1;
                    end
                    if (blob_index < word[31:0])
                        fail($sformatf("stream stopped at blob beat %0d of %0d", blob_index,
                                       word[31:0]));
                end
                CMD_RESET: begin
                    pix_tvalid = 1'b0;
                    $display("pixel_path: reset at %0t", $time);
                    rst_n = 1'b0;
                    repeat (word[31:0]) @(negedge clk_isp);
                    rst_n = 1'b1;
                    repeat (8) @(negedge clk_isp);
                end
                CMD_CHECK: begin
                    checking = word[0];
                end
                CMD_STALLS: begin
                    if (stall_cycles - stall_mark > word[31:0])
                        fail($sformatf("the feed stalled for %0d cycles, at most %0d allowed",
                                       stall_cycles - stall_mark, word[31:0]));
                    else
                        $display("pixel_path: the feed stalled for %0d cycles since the last check",
                                 stall_cycles - stall_mark);
                    stall_mark = stall_cycles;
                end
                default: begin
                    pix_tvalid = 1'b0;
                    running = 1'b0;
                end
            endcase
        end

        // Let stray beats show, then compare the totals
        repeat (200) @(posedge clk_isp);
        if (run_index != totals[0])
            fail($sformatf("%0d run beats, expected %0d", run_index, totals[0]));
        if (blob_index != totals[1])
            fail($sformatf("%0d blob beats, expected %0d", blob_index, totals[1]));
        if (count_blob != totals[2] || count_taint != totals[3] ||
            count_run_drop != totals[4] || count_slot_drop != totals[5] ||
            count_short != totals[6] || count_long != totals[7])
            fail($sformatf("events blob %0d taint %0d run_drop %0d slot_drop %0d short %0d long %0d, expected %0d %0d %0d %0d %0d %0d",
                           count_blob, count_taint, count_run_drop, count_slot_drop,
                           count_short, count_long, totals[2], totals[3], totals[4],
                           totals[5], totals[6], totals[7]));
        $display("pixel_path: %0d frames, %0d run beats, %0d blob beats, %0d stalled feed cycles",
                 frames, run_index, blob_index, stall_cycles);
        if (errors == 0) begin
            $display("pixel_path: PASS");
        end else begin
            $display("pixel_path: FAIL with %0d mismatches", errors);
            $error("pixel_path: case %s failed", case_dir);
        end
        $finish;
    end

    // End a hung run
    initial begin
        #500ms;
        $display("pixel_path: FAIL, watchdog expired at stimulus word %0d", pc);
        $error("pixel_path: watchdog");
        $finish;
    end

endmodule
