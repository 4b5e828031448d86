// Pose solver unit bench

`timescale 1ns / 1ps

module pose_tb #(
    parameter int LANES = 1
);

    localparam int MAX_FRAMES  = 32;
    localparam int MAX_MATCHES = 8192;
    localparam int MAX_ENTRIES = 8192;
    localparam int MAX_SUMS    = MAX_FRAMES * 16;
    localparam int FRAME_WORDS = 32;
    localparam int TIMEOUT     = 40000;
    localparam int READ_DELAY  = 3;
    localparam int FIRST_SOLVE_DELAY = 10;

    localparam int CANCEL_NONE       = 0;
    localparam int CANCEL_PASS1      = 1;
    localparam int CANCEL_READS      = 2;
    localparam int CANCEL_SOLVE      = 3;
    localparam int CANCEL_LAST_SOLVE = 4;
    localparam int CANCEL_FINISHED   = 5;

    localparam logic [161:0] IDENTITY_R = {18'd65536, 54'd0, 18'd65536, 54'd0, 18'd65536};

    string case_dir;

    logic [31:0]  frame_table [0:(MAX_FRAMES + 1) * FRAME_WORDS - 1];
    logic [127:0] match_table [0:MAX_MATCHES - 1];
    logic [127:0] entry_table [0:MAX_ENTRIES - 1];
    logic [235:0] pose_table  [0:MAX_FRAMES - 1];
    logic [831:0] sums_table  [0:MAX_SUMS - 1];

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    // Solver ports
    logic [4:0]   pivot_shift = 5'd0;
    logic         match_valid = 1'b0;
    wire          match_ready;
    logic [59:0]  match_p = 60'd0;
    logic [59:0]  match_q = 60'd0;
    logic         pass1_done = 1'b0;
    logic [9:0]   frame_targets = 10'd0;
    logic [9:0]   frame_matches = 10'd0;
    logic         run_cancel = 1'b0;
    logic         commit = 1'b0;
    logic         solve_clock_start = 1'b0;
    logic [15:0]  solve_clock_age = 16'd0;
    wire          rd_en;
    wire [8:0]    rd_addr;
    wire          rd_grant;
    logic         rd_valid;
    logic [127:0] rd_data;
    wire          pose_valid;
    wire [161:0]  pose_r;
    wire [71:0]   pose_t;
    wire [1:0]    pose_flags;
    wire [15:0]   solve_cycles;
    wire          pose_done;
    wire [15:0]   pass_cycles;
    wire [15:0]   step_cycles;

    // The indexer grants the pose port in every cycle of passes 2 to 16
    assign rd_grant = rd_en;

    eider_pose_solver #(
        .LANES (LANES)
    ) dut (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .pivot_shift       (pivot_shift),
        .match_valid       (match_valid),
        .match_ready       (match_ready),
        .match_p           (match_p),
        .match_q           (match_q),
        .pass1_done        (pass1_done),
        .frame_targets     (frame_targets),
        .frame_matches     (frame_matches),
        .run_cancel        (run_cancel),
        .commit            (commit),
        .solve_clock_start (solve_clock_start),
        .solve_clock_age   (solve_clock_age),
        .rd_en             (rd_en),
        .rd_addr           (rd_addr),
        .rd_grant          (rd_grant),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .pose_valid        (pose_valid),
        .pose_r            (pose_r),
        .pose_t            (pose_t),
        .pose_flags        (pose_flags),
        .solve_cycles      (solve_cycles),
        .pose_done         (pose_done),
        .pass_cycles       (pass_cycles),
        .step_cycles       (step_cycles)
    );

    int cycle = 0;
    int errors = 0;
    int passed = 0;
    int failed = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    // Count a test as passed when none of its checks failed
    task automatic close_test(input string name);
        if (errors == 0) begin
            passed++;
            $display("%s: pass", name);
        end else begin
            failed++;
            $display("%s: FAIL, %0d errors", name, errors);
        end
        errors = 0;
    endtask

    // Run under test, seen by the port models and monitors
    int frame_index = 0;
    int entry_base = 0;
    int sums_base = 0;
    int n_targets = 0;
    bit frame_open = 1'b0;
    int pass1_cycle = 0;
    int clock_start_cycle = 0;
    int first_start_cycle = -1;
    int done_cycle = -1;
    int done_count = 0;
    int valid_cycle = -1;
    int valid_count = 0;
    int commit_cycle = -1;
    int solve_seen = 0;
    int reads = 0;
    int last_bank = -1;

    // List read port: data three cycles after the grant, in order
    logic [127:0] read_data [READ_DELAY];
    logic         read_valid [READ_DELAY];

    always @(posedge clk) begin
        if (reset) begin
            for (int k = 0; k < READ_DELAY; k++)
                read_valid[k] <= 1'b0;
            last_bank <= -1;
        end else begin
            for (int k = 1; k < READ_DELAY; k++) begin
                read_valid[k] <= read_valid[k - 1];
                read_data[k]  <= read_data[k - 1];
            end
            read_valid[0] <= rd_en && rd_grant;
            read_data[0]  <= entry_table[entry_base + rd_addr];
            if (rd_en && rd_grant) begin
                check(frame_open, "read request outside passes 2 to 16");
                check(rd_addr < n_targets, $sformatf("read of entry %0d beyond N = %0d", rd_addr, n_targets));
                if (last_bank >= 0)
                    check(rd_addr[0] != last_bank[0], "two reads of one bank in a row");
                last_bank <= rd_addr[0];
                reads     <= reads + 1;
            end else begin
                last_bank <= -1;
            end
        end
    end

    // Keep stale words on the data lines between reads
    always @(*) begin
        rd_valid = read_valid[READ_DELAY - 1];
        rd_data  = rd_valid ? read_data[READ_DELAY - 1] : {64'hDEAD_BEEF_DEAD_BEEF, 64'h0123_4567_89AB_CDEF};
    end

    // Record the run's events and check the sums at every solve start
    always @(posedge clk) begin
        if (!reset && dut.u_step.start) begin
            check(solve_seen < 16, "more than 16 solves in a run");
            if (solve_seen < 16)
                check(dut.u_step.sums == sums_table[sums_base + solve_seen],
                      $sformatf("frame %0d solve %0d sums differ from the model", frame_index, solve_seen + 1));
            if (solve_seen == 0)
                first_start_cycle <= cycle;
            solve_seen <= solve_seen + 1;
        end
        if (!reset && pass1_done)
            pass1_cycle <= cycle;
        if (!reset && solve_clock_start)
            clock_start_cycle <= cycle;
        if (!reset && pose_done) begin
            done_cycle <= cycle;
            done_count <= done_count + 1;
        end
        if (!reset && commit)
            commit_cycle <= cycle;
        if (!reset && pose_valid) begin
            check(commit_cycle == cycle - 1, "pose_valid not in the cycle after the commit");
            valid_cycle <= cycle;
            valid_count <= valid_count + 1;
        end
    end

    // Published figures, which must hold from one commit to the next
    logic [161:0] held_r;
    logic [71:0]  held_t;
    logic [1:0]   held_flags;
    logic [15:0]  held_solve;
    logic [15:0]  held_pass;
    logic [15:0]  held_step;

    task automatic hold_outputs;
        held_r     = pose_r;
        held_t     = pose_t;
        held_flags = pose_flags;
        held_solve = solve_cycles;
        held_pass  = pass_cycles;
        held_step  = step_cycles;
    endtask

    task automatic check_held(input string when);
        check(pose_r == held_r && pose_t == held_t, $sformatf("frame %0d: pose changed %s", frame_index, when));
        check(pose_flags == held_flags && solve_cycles == held_solve && pass_cycles == held_pass
              && step_cycles == held_step, $sformatf("frame %0d: figures changed %s", frame_index, when));
    endtask

    // Clear the monitors for a new run of the frame
    task automatic clear_run;
        solve_seen        = 0;
        reads             = 0;
        first_start_cycle = -1;
        done_cycle        = -1;
        done_count        = 0;
        valid_cycle       = -1;
        valid_count       = 0;
        commit_cycle      = -1;
    endtask

    // Start the solve clock, then send pass 1; inputs change on the falling edge
    task automatic start_run(input int match_base, input int n_matches, input int age, input int lead,
                             input int cancel_match, output bit cancelled);
        cancelled         = 1'b0;
        solve_clock_age   = age[15:0];
        solve_clock_start = 1'b1;
        @(negedge clk);
        solve_clock_start = 1'b0;
        solve_clock_age   = 16'hA5A5;
        repeat (lead) @(negedge clk);

        for (int m = 0; m < n_matches; m++) begin
            logic [127:0] word;
            word = match_table[match_base + m];
            repeat (word[127:120]) @(negedge clk);

            // Offer a match only to a free lane, as pass 1 does
            while (!match_ready)
                @(negedge clk);
            match_valid = 1'b1;
            match_p     = word[59:0];
            match_q     = word[119:60];

            // Cancel with this match offered, so the solver takes it and drops it
            if (m == cancel_match) begin
                run_cancel = 1'b1;
                cancelled  = 1'b1;
            end
            @(negedge clk);
            run_cancel  = 1'b0;
            match_valid = 1'b0;
            match_p     = 60'd0;
            match_q     = 60'd0;
            if (cancelled)
                return;
        end
    endtask

    // Pulse run_cancel in the current cycle and check that the run is gone
    task automatic cancel_run(input string where);
        run_cancel = 1'b1;
        @(negedge clk);
        run_cancel = 1'b0;
        check_cancelled(where);
    endtask

    task automatic check_cancelled(input string where);
        int dones;
        frame_open = 1'b0;
        dones = done_count;
        $display("frame %0d: run cancelled %s", frame_index, where);
        check(dut.work_r == dut.frame_r && dut.work_t == dut.frame_t,
              $sformatf("frame %0d: working pose not the committed pose after the cancel", frame_index));
        check(!rd_en && match_ready, $sformatf("frame %0d: solver not idle after the cancel", frame_index));
        check(!dut.u_step.busy && !dut.u_step.done, $sformatf("frame %0d: solve step busy after the cancel", frame_index));
        @(negedge clk);
        check(dut.sums == 832'd0, $sformatf("frame %0d: sums not cleared by the cancel", frame_index));

        // Reads granted before the cancel still return, and no lane may take them
        repeat (READ_DELAY + 2) begin
            check(dut.g_lane[0].u_lane.stage == 9'd0,
                  $sformatf("frame %0d: lane busy after the cancel", frame_index));
            @(negedge clk);
        end
        check(done_count == dones && !pose_done, $sformatf("frame %0d: pose_done after the cancel", frame_index));
        check(!pose_valid && valid_count == 0, $sformatf("frame %0d: pose_valid after the cancel", frame_index));
        check_held("by the cancel");
    endtask

    // Drive one frame and check its results
    task automatic run_frame(input int index);
        int base;
        int n_matches;
        int match_base;
        int done_delay;
        int lead;
        int flags;
        int pass_expected;
        int step_expected;
        int iteration_expected;
        int solve_expected;
        int cut;
        int commit_delay;
        int cancel_kind;
        int cancel_point;
        int age;
        int restart_age;
        int restart_lead;
        int waited;
        bit cancelled;
        bit restarted;
        logic [235:0] pose_expected;

        base               = (index + 1) * FRAME_WORDS;
        n_targets          = frame_table[base + 0];
        n_matches          = frame_table[base + 1];
        pivot_shift        = frame_table[base + 2][4:0];
        match_base         = frame_table[base + 3];
        entry_base         = frame_table[base + 4];
        done_delay         = frame_table[base + 5];
        lead               = frame_table[base + 6];
        flags              = frame_table[base + 7];
        pass_expected      = frame_table[base + 8];
        step_expected      = frame_table[base + 9];
        iteration_expected = frame_table[base + 10];
        sums_base          = frame_table[base + 11];
        cut                = frame_table[base + 12];
        commit_delay       = frame_table[base + 13];
        cancel_kind        = frame_table[base + 14];
        cancel_point       = frame_table[base + 15];
        age                = frame_table[base + 16];
        restart_age        = frame_table[base + 17];
        restart_lead       = frame_table[base + 18];
        pose_expected      = pose_table[index];
        frame_index        = index;
        restarted          = 1'b0;

        $display("frame %0d: N = %0d, %0d matches, cancel %0d, commit %0d cycles after pose_done",
                 index, n_targets, n_matches, cancel_kind, commit_delay);
        hold_outputs();

        forever begin
            clear_run();
            start_run(match_base, n_matches, restarted ? restart_age : age, restarted ? restart_lead : lead,
                      (!restarted && cancel_kind == CANCEL_PASS1) ? cancel_point : -1, cancelled);
            if (cancelled) begin
                check_cancelled($sformatf("in pass 1 with match %0d", cancel_point));
                restarted = 1'b1;
                continue;
            end

            repeat (done_delay - 1) @(negedge clk);
            frame_open    = 1'b1;
            frame_targets = n_targets[9:0];
            frame_matches = n_matches[9:0];
            pass1_done    = 1'b1;
            @(negedge clk);
            pass1_done    = 1'b0;
            frame_targets = 10'h3FF;
            frame_matches = 10'h3FF;

            if (cut > 0 || restarted || cancel_kind == CANCEL_NONE || cancel_kind == CANCEL_PASS1)
                break;

            // Cancel the first run at its point
            waited = 0;
            case (cancel_kind)
                CANCEL_READS: begin
                    while (reads < cancel_point && waited < TIMEOUT) begin
                        @(negedge clk);
                        waited++;
                    end
                    check(dut.state == 2'd3, $sformatf("frame %0d: cancel point not in a pass", index));
                    cancel_run($sformatf("after %0d list reads", reads));
                end
                CANCEL_SOLVE: begin
                    while (solve_seen < cancel_point && waited < TIMEOUT) begin
                        @(negedge clk);
                        waited++;
                    end
                    repeat (50) @(negedge clk);
                    cancel_run($sformatf("50 cycles into solve %0d", cancel_point));
                end
                CANCEL_LAST_SOLVE: begin
                    while (!(solve_seen == 16 && dut.u_step.done) && waited < TIMEOUT) begin
                        @(negedge clk);
                        waited++;
                    end
                    cancel_run("as the last solve ends");
                end
                default: begin
                    while (done_cycle < 0 && waited < TIMEOUT) begin
                        @(negedge clk);
                        waited++;
                    end
                    repeat (cancel_point) @(negedge clk);
                    cancel_run($sformatf("%0d cycles after pose_done", cancel_point));
                end
            endcase
            check(waited < TIMEOUT, $sformatf("frame %0d: cancel point never reached", index));
            restarted = 1'b1;
        end

        // Cut the frame by a core reset, then check that the solver starts afresh
        if (cut > 0) begin
            repeat (cut - 1) @(negedge clk);
            reset = 1'b1;
            repeat (4) @(negedge clk);
            reset = 1'b0;
            frame_open = 1'b0;
            @(negedge clk);
            check(pose_r == IDENTITY_R, $sformatf("frame %0d: pose_r not the identity after the reset", index));
            check(pose_t == 72'd0, $sformatf("frame %0d: pose_t not zero after the reset", index));
            check(pose_flags == 2'd0 && solve_cycles == 16'd0 && pass_cycles == 16'd0 && step_cycles == 16'd0,
                  $sformatf("frame %0d: figures not cleared by the reset", index));
            check(match_ready && !rd_en && !pose_valid && !pose_done,
                  $sformatf("frame %0d: solver not idle after the reset", index));
            $display("frame %0d: cut by a reset %0d cycles after pass1_done", index, cut);
            repeat (20) @(negedge clk);
            check(!rd_en && !pose_valid && !pose_done, $sformatf("frame %0d: solver active after the reset", index));
            close_test($sformatf("frame %0d", index));
            return;
        end

        // Wait for the end of the run
        waited = 0;
        while (done_cycle < 0 && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        check(done_cycle >= 0, $sformatf("frame %0d: no pose_done within %0d cycles", index, TIMEOUT));
        frame_open = 1'b0;

        // Commit a number of cycles later; nothing is published before it
        repeat (commit_delay - 1) begin
            check_held("before the commit");
            check(!pose_valid, $sformatf("frame %0d: pose_valid before the commit", index));
            @(negedge clk);
        end
        check_held("before the commit");
        commit = 1'b1;
        @(negedge clk);
        commit = 1'b0;
        check(pose_valid, $sformatf("frame %0d: no pose_valid in the cycle after the commit", index));
        @(negedge clk);

        solve_expected = age + done_cycle - clock_start_cycle;
        if (restarted)
            solve_expected = restart_age + done_cycle - clock_start_cycle;
        if (solve_expected > 65535)
            solve_expected = 65535;

        check(pose_r == pose_expected[161:0],
              $sformatf("frame %0d: pose_r %h, model %h", index, pose_r, pose_expected[161:0]));
        check(pose_t == pose_expected[233:162],
              $sformatf("frame %0d: pose_t %h, model %h", index, pose_t, pose_expected[233:162]));
        check(pose_flags == flags[1:0],
              $sformatf("frame %0d: flags %0d, model %0d", index, pose_flags, flags));
        check(pass_cycles == pass_expected,
              $sformatf("frame %0d: pass_cycles %0d, model %0d", index, pass_cycles, pass_expected));
        check(step_cycles == step_expected,
              $sformatf("frame %0d: step_cycles %0d, model %0d", index, step_cycles, step_expected));
        check(first_start_cycle - pass1_cycle == FIRST_SOLVE_DELAY,
              $sformatf("frame %0d: first solve %0d cycles after pass1_done, expected %0d",
                        index, first_start_cycle - pass1_cycle, FIRST_SOLVE_DELAY));
        check(done_cycle - pass1_cycle == iteration_expected,
              $sformatf("frame %0d: pose_done %0d cycles after pass1_done, model %0d",
                        index, done_cycle - pass1_cycle, iteration_expected));
        check(solve_cycles == solve_expected,
              $sformatf("frame %0d: solve_cycles %0d, expected %0d", index, solve_cycles, solve_expected));
        check(solve_seen == 16, $sformatf("frame %0d: %0d solves", index, solve_seen));
        check(done_count == 1 && valid_count == 1,
              $sformatf("frame %0d: %0d pose_done and %0d pose_valid pulses", index, done_count, valid_count));
        check(reads == 15 * n_targets, $sformatf("frame %0d: %0d list reads, expected %0d",
                                                  index, reads, 15 * n_targets));

        $display("frame %0d: pose_done after %0d cycles, flags %0d, solve_cycles %0d",
                 index, done_cycle - pass1_cycle, pose_flags, solve_cycles);

        // Release the list and idle a little
        repeat (5) @(negedge clk);
        check(!pose_valid && !pose_done && !rd_en, "solver active after the frame");
        close_test($sformatf("frame %0d", index));
    endtask

    int frames;

    initial begin
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases/unit_pose/standin";
        $display("reading cases from %s", case_dir);
        $readmemh({case_dir, "/frame.hex"}, frame_table);
        $readmemh({case_dir, "/match.hex"}, match_table);
        $readmemh({case_dir, "/entry.hex"}, entry_table);
        $readmemh({case_dir, "/pose.hex"}, pose_table);
        $readmemh({case_dir, "/sums.hex"}, sums_table);
        frames = frame_table[0];

        repeat (8) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);

        // Check the reset state
        check(pose_r == IDENTITY_R, "pose_r not the identity after reset");
        check(pose_t == 72'd0, "pose_t not zero after reset");
        check(match_ready, "match_ready low after reset");
        check(!rd_en && !pose_valid && !pose_done, "solver active after reset");
        close_test("reset");

        for (int f = 0; f < frames; f++)
            run_frame(f);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "pose unit bench failed");
        $finish;
    end

    initial begin
        #(TIMEOUT * 40);
        $fatal(1, "pose unit bench timed out");
    end

endmodule
