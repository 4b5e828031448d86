// Stereo unit bench

`timescale 1ps/1ps

module tb_stereo;

    localparam integer MAX_FRAMES = 64;
    localparam integer MAX_EXPECT = 4096;
    localparam integer SPACING = 260;
    localparam integer WATCHDOG = 4000000;

    reg clk = 1'b0;
    reg reset = 1'b1;

    // Run the core clock at 909 ps
    always begin
        #454 clk = 1'b1;
        #455 clk = 1'b0;
    end

    reg [23:0] min_weight;
    reg [15:0] ecc_limit;
    reg [19:0] row_band;
    reg [19:0] disp_min;
    reg [19:0] disp_max;
    reg [7:0]  pair_lines;
    reg [19:0] cal_cx;
    reg [19:0] cal_cy;
    reg [23:0] cal_fb;
    reg [15:0] cal_kf;

    wire        blobl_valid;
    wire        blobl_ready;
    wire [1:0]  blobl_kind;
    wire [11:0] blobl_line;
    wire [3:0]  blobl_flags;
    wire [23:0] blobl_m00;
    wire [35:0] blobl_m10;
    wire [35:0] blobl_m01;
    wire [47:0] blobl_m20;
    wire [47:0] blobl_m11;
    wire [47:0] blobl_m02;

    wire        blobr_valid;
    wire        blobr_ready;
    wire [1:0]  blobr_kind;
    wire [11:0] blobr_line;
    wire [3:0]  blobr_flags;
    wire [23:0] blobr_m00;
    wire [35:0] blobr_m10;
    wire [35:0] blobr_m01;
    wire [47:0] blobr_m20;
    wire [47:0] blobr_m11;
    wire [47:0] blobr_m02;

    wire        tgt_valid;
    reg         tgt_ready;
    wire [1:0]  tgt_kind;
    wire [19:0] tgt_x;
    wire [19:0] tgt_y;
    wire [19:0] tgt_z;
    wire [7:0]  tgt_flags;
    wire [15:0] tgt_age;

    wire ev_shape_reject;
    wire ev_pair_reject;
    wire ev_range_reject;
    wire ev_queue_drop;

    reg [31:0]  frames_permitted;
    wire [31:0] left_started;
    wire [31:0] left_ended;
    wire [31:0] right_started;
    wire [31:0] right_ended;
    wire        left_waiting;
    wire        right_waiting;
    wire        left_finished;
    wire        right_finished;

    tb_stereo_source #(.FILE("left.hex"), .COUNT_WORD(1)) u_left (
        .clk              (clk),
        .reset            (reset),
        .frames_permitted (frames_permitted),
        .valid            (blobl_valid),
        .ready            (blobl_ready),
        .kind             (blobl_kind),
        .line             (blobl_line),
        .flags            (blobl_flags),
        .m00              (blobl_m00),
        .m10              (blobl_m10),
        .m01              (blobl_m01),
        .m20              (blobl_m20),
        .m11              (blobl_m11),
        .m02              (blobl_m02),
        .frames_started   (left_started),
        .frames_ended     (left_ended),
        .waiting          (left_waiting),
        .finished         (left_finished)
    );

    tb_stereo_source #(.FILE("right.hex"), .COUNT_WORD(2)) u_right (
        .clk              (clk),
        .reset            (reset),
        .frames_permitted (32'hffff_ffff),
        .valid            (blobr_valid),
        .ready            (blobr_ready),
        .kind             (blobr_kind),
        .line             (blobr_line),
        .flags            (blobr_flags),
        .m00              (blobr_m00),
        .m10              (blobr_m10),
        .m01              (blobr_m01),
        .m20              (blobr_m20),
        .m11              (blobr_m11),
        .m02              (blobr_m02),
        .frames_started   (right_started),
        .frames_ended     (right_ended),
        .waiting          (right_waiting),
        .finished         (right_finished)
    );

    eider_stereo dut (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .min_weight      (min_weight),
        .ecc_limit       (ecc_limit),
        .row_band        (row_band),
        .disp_min        (disp_min),
        .disp_max        (disp_max),
        .pair_lines      (pair_lines),
        .cal_cx          (cal_cx),
        .cal_cy          (cal_cy),
        .cal_fb          (cal_fb),
        .cal_kf          (cal_kf),
        .blobl_valid     (blobl_valid),
        .blobl_ready     (blobl_ready),
        .blobl_kind      (blobl_kind),
        .blobl_line      (blobl_line),
        .blobl_flags     (blobl_flags),
        .blobl_m00       (blobl_m00),
        .blobl_m10       (blobl_m10),
        .blobl_m01       (blobl_m01),
        .blobl_m20       (blobl_m20),
        .blobl_m11       (blobl_m11),
        .blobl_m02       (blobl_m02),
        .blobr_valid     (blobr_valid),
        .blobr_ready     (blobr_ready),
        .blobr_kind      (blobr_kind),
        .blobr_line      (blobr_line),
        .blobr_flags     (blobr_flags),
        .blobr_m00       (blobr_m00),
        .blobr_m10       (blobr_m10),
        .blobr_m01       (blobr_m01),
        .blobr_m20       (blobr_m20),
        .blobr_m11       (blobr_m11),
        .blobr_m02       (blobr_m02),
        .tgt_valid       (tgt_valid),
        .tgt_ready       (tgt_ready),
        .tgt_kind        (tgt_kind),
        .tgt_x           (tgt_x),
        .tgt_y           (tgt_y),
        .tgt_z           (tgt_z),
        .tgt_flags       (tgt_flags),
        .tgt_age         (tgt_age),
        .ev_shape_reject (ev_shape_reject),
        .ev_pair_reject  (ev_pair_reject),
        .ev_range_reject (ev_range_reject),
        .ev_queue_drop   (ev_queue_drop)
    );

    // Case files
    string      case_dir;
    reg [219:0] cfg_words [0:MAX_FRAMES-1];
    reg [71:0]  expected [0:MAX_EXPECT-1];
    reg [31:0]  summary [0:7];

    integer cycle = 0;
    integer errors = 0;
    integer received = 0;
    integer frames_received = 0;
    integer targets_received = 0;
    integer shape_count = 0;
    integer pair_count = 0;
    integer range_count = 0;
    integer drop_count = 0;
    reg     stall = 1'b0;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/unit_stereo/row_depths";
        $readmemh({case_dir, "/cfg.hex"}, cfg_words);
        $readmemh({case_dir, "/expect.hex"}, expected);
        $readmemh({case_dir, "/summary.hex"}, summary);
        $display("stereo: case %s, %0d frames, %0d beats expected", case_dir, summary[0], summary[3]);
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Release the reset
    initial begin
        frames_permitted = 0;
        {min_weight, ecc_limit, row_band, disp_min, disp_max, pair_lines,
         cal_cx, cal_cy, cal_fb, cal_kf} = 188'd0;
        repeat (8)
            @(negedge clk);
        reset = 1'b0;
    end

    // Apply each frame's configuration as its left frame start is offered
    integer frame;
    integer hold;

    initial begin
        @(negedge reset);
        for (frame = 0; frame < summary[0]; frame = frame + 1) begin
            while (!(left_waiting && left_started == frame))
                @(negedge clk);
            hold = cfg_words[frame][31:0];

            // Empty the queue before a stalled frame, so that its outcome is fixed
            if (hold != 0) begin
                while (frames_received != frame)
                    @(negedge clk);
                stall = 1'b1;
            end
            {min_weight, ecc_limit, row_band, disp_min, disp_max, pair_lines,
             cal_cx, cal_cy, cal_fb, cal_kf} = cfg_words[frame][219:32];
            frames_permitted = frame + 1;
            if (hold != 0) begin
                while (left_ended <= frame || right_ended <= frame)
                    @(negedge clk);
                $display("stereo: frame %0d holds tgt_ready low for %0d cycles", frame, hold);
                repeat (hold)
                    @(negedge clk);
                stall = 1'b0;
            end
            @(negedge clk);
        end
    end

    // Take targets with short random pauses
    integer pause = 0;

    always @(posedge clk) begin
        if (reset || stall) begin
            tgt_ready <= 1'b0;
            pause <= 0;
        end else if (pause != 0) begin
            tgt_ready <= 1'b0;
            pause <= pause - 1;
        end else if ($urandom_range(0, 63) == 0) begin
            tgt_ready <= 1'b0;
            pause <= $urandom_range(1, 100);
        end else begin
            tgt_ready <= 1'b1;
        end
    end

    // Check each beat against the model
    reg [71:0] want;
    reg [71:0] seen;
    reg        held = 1'b0;
    reg [71:0] held_beat;
    integer    last_target_take = -100000;
    reg        target_waiting = 1'b0;

    always @(posedge clk) begin
        if (!reset) begin
            seen = {2'd0, tgt_kind, tgt_z, tgt_y, tgt_x, tgt_flags};

            if ($isunknown({tgt_valid, blobl_ready, blobr_ready, ev_shape_reject,
                            ev_pair_reject, ev_range_reject, ev_queue_drop})) begin
                $error("stereo: control output unknown at cycle %0d", cycle);
                errors = errors + 1;
            end

            // A valid beat stays until it is taken
            if (held && (!tgt_valid || seen != held_beat)) begin
                $error("stereo: beat changed before it was taken at cycle %0d", cycle);
                errors = errors + 1;
            end
            held <= tgt_valid && !tgt_ready;
            held_beat <= seen;

            // Targets leave at least 260 cycles apart
            if (tgt_valid && tgt_kind == 2'd0 && !target_waiting &&
                    cycle - last_target_take < SPACING) begin
                $error("stereo: target valid %0d cycles after the previous one was taken",
                       cycle - last_target_take);
                errors = errors + 1;
            end
            target_waiting <= tgt_valid && tgt_kind == 2'd0 && !tgt_ready;

            if (tgt_valid && tgt_ready) begin
                if (tgt_kind == 2'd0) begin
                    last_target_take <= cycle;
                    targets_received = targets_received + 1;
                end
                if (received >= summary[3]) begin
                    $error("stereo: extra beat %h at cycle %0d", seen, cycle);
                    errors = errors + 1;
                end else begin
                    want = expected[received];
                    if (seen !== want) begin
                        $error("stereo: beat %0d is %h, expected %h (kind, z, y, x, flags)",
                               received, seen, want);
                        errors = errors + 1;
                    end
                end
                received = received + 1;
                if (tgt_kind == 2'd2) begin
                    $display("stereo: frame %0d ended after %0d targets at cycle %0d",
                             frames_received, targets_received, cycle);
                    frames_received = frames_received + 1;
                    targets_received = 0;
                end
            end

            shape_count = shape_count + ev_shape_reject;
            pair_count = pair_count + ev_pair_reject;
            range_count = range_count + ev_range_reject;
            drop_count = drop_count + ev_queue_drop;
        end
    end

    // Check the head's age against the write cycle of each queue entry
    localparam integer AGE_MAX = 65535;

    integer write_cycle [0:7];
    integer write_count = 0;
    integer take_count = 0;
    integer age_want;
    integer oldest_age = 0;

    always @(posedge clk) begin
        if (reset) begin
            write_count = 0;
            take_count = 0;
        end else begin
            if ($isunknown(tgt_age)) begin
                $error("stereo: tgt_age unknown at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (tgt_valid) begin
                age_want = cycle - write_cycle[take_count % 8] - 1;
                if (age_want > AGE_MAX)
                    age_want = AGE_MAX;
                if (write_count == take_count || tgt_age != age_want) begin
                    $error("stereo: tgt_age %0d at cycle %0d, expected %0d", tgt_age, cycle, age_want);
                    errors = errors + 1;
                end
                if (age_want > oldest_age)
                    oldest_age = age_want;
            end else if (tgt_age != 16'd0) begin
                $error("stereo: tgt_age %0d without a valid entry at cycle %0d", tgt_age, cycle);
                errors = errors + 1;
            end
            if (tgt_valid && tgt_ready)
                take_count = take_count + 1;
            if (dut.u_queue.write) begin
                write_cycle[write_count % 8] = cycle;
                write_count = write_count + 1;
            end
        end
    end

    // Finish when every beat has arrived and the unit is quiet
    initial begin
        @(negedge reset);
        while (!(left_finished && right_finished && received >= summary[3]) && cycle < WATCHDOG)
            @(negedge clk);
        repeat (2000)
            @(negedge clk);
        if (cycle >= WATCHDOG) begin
            $error("stereo: watchdog, %0d of %0d beats after %0d cycles", received, summary[3], cycle);
            errors = errors + 1;
        end
        if (shape_count != summary[4] || pair_count != summary[5] ||
                range_count != summary[6] || drop_count != summary[7]) begin
            $error("stereo: events shape %0d pair %0d range %0d drop %0d, expected %0d %0d %0d %0d",
                   shape_count, pair_count, range_count, drop_count,
                   summary[4], summary[5], summary[6], summary[7]);
            errors = errors + 1;
        end
        $display("stereo: oldest head entry %0d cycles", oldest_age);
        if (errors == 0)
            $display("stereo: PASS %s, %0d beats in %0d cycles", case_dir, received, cycle);
        else
            $display("stereo: FAIL %s, %0d errors", case_dir, errors);
        $finish;
    end

endmodule
