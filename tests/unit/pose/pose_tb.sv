// Pose solver unit bench

`timescale 1ns / 1ps

module pose_tb #(
    parameter int LANES = 1
);

    localparam int MAX_FRAMES  = 16;
    localparam int MAX_MATCHES = 4096;
    localparam int MAX_ENTRIES = 4096;
    localparam int MAX_SUMS    = MAX_FRAMES * 16;
    localparam int FRAME_WORDS = 16;
    localparam int TIMEOUT     = 40000;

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
    logic         solve_clock_start = 1'b0;
    wire          rd_en;
    wire [8:0]    rd_addr;
    logic [127:0] rd_data = 128'd0;
    wire          pass2_start;
    wire          pose_valid;
    wire [161:0]  pose_r;
    wire [71:0]   pose_t;
    wire [1:0]    pose_flags;
    wire [15:0]   solve_cycles;
    wire          pose_done;
    wire [15:0]   pass_cycles;
    wire [15:0]   step_cycles;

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
        .solve_clock_start (solve_clock_start),
        .rd_en             (rd_en),
        .rd_addr           (rd_addr),
        .rd_grant          (rd_en),
        .rd_data           (rd_data),
        .pass2_start       (pass2_start),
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

    // Frame under test, seen by the port models and monitors
    int frame_index = 0;
    int entry_base = 0;
    int sums_base = 0;
    int n_targets = 0;
    bit frame_open = 1'b0;
    int pass1_cycle = 0;
    int clock_start_cycle = 0;
    int pass2_cycle = -1;
    int valid_cycle = -1;
    int solve_seen = 0;
    int reads = 0;
    int last_bank = -1;

    // List read port: data in the cycle after the request, never before pass1_done
    always @(posedge clk) begin
        if (rd_en && !reset) begin
            check(frame_open, "read request outside a frame");
            check(rd_addr < n_targets, $sformatf("read of entry %0d beyond N = %0d", rd_addr, n_targets));
            if (last_bank >= 0)
                check(rd_addr[0] != last_bank[0], "two reads of one bank in a row");
            rd_data   <= entry_table[entry_base + rd_addr];
            last_bank <= rd_addr[0];
            reads     <= reads + 1;
        end else begin
            rd_data   <= {64'hDEAD_BEEF_DEAD_BEEF, 64'h0123_4567_89AB_CDEF};
            last_bank <= -1;
        end
    end

    // Record the frame's events and check the sums at every solve start
    always @(posedge clk) begin
        if (!reset && dut.u_step.start) begin
            check(solve_seen < 16, "more than 16 solves in a frame");
            if (solve_seen < 16)
                check(dut.u_step.sums == sums_table[sums_base + solve_seen],
                      $sformatf("frame %0d solve %0d sums differ from the model", frame_index, solve_seen + 1));
            solve_seen <= solve_seen + 1;
        end
        if (!reset && pass1_done)
            pass1_cycle <= cycle;
        if (!reset && solve_clock_start)
            clock_start_cycle <= cycle;
        if (!reset && pass2_start) begin
            check(pass2_cycle < 0, "second pass2_start in a frame");
            pass2_cycle <= cycle;
        end
        if (!reset && pose_valid) begin
            check(pose_done, "pose_done not with pose_valid");
            valid_cycle <= cycle;
        end
        if (!reset && pose_done)
            check(pose_valid, "pose_done without pose_valid");
    end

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
        int waited;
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
        pose_expected      = pose_table[index];
        frame_index        = index;
        solve_seen         = 0;
        pass2_cycle        = -1;
        valid_cycle        = -1;
        reads              = 0;

        $display("frame %0d: N = %0d, %0d matches", index, n_targets, n_matches);

        // Restart the solve clock, then send pass 1; inputs change on the falling edge
        @(negedge clk);
        solve_clock_start = 1'b1;
        @(negedge clk);
        solve_clock_start = 1'b0;
        repeat (lead) @(negedge clk);

        for (int m = 0; m < n_matches; m++) begin
            logic [127:0] word;
            word = match_table[match_base + m];
            repeat (word[127:120]) @(negedge clk);
            match_valid = 1'b1;
            match_p     = word[59:0];
            match_q     = word[119:60];
            while (!match_ready)
                @(negedge clk);
            @(negedge clk);
            match_valid = 1'b0;
            match_p     = 60'd0;
            match_q     = 60'd0;
        end

        repeat (done_delay - 1) @(negedge clk);
        frame_open    = 1'b1;
        frame_targets = n_targets[9:0];
        frame_matches = n_matches[9:0];
        pass1_done    = 1'b1;
        @(negedge clk);
        pass1_done = 1'b0;

        // Cut the frame by a core reset, then check that the solver starts afresh
        if (cut > 0) begin
            repeat (cut - 1) @(negedge clk);
            reset = 1'b1;
            repeat (4) @(negedge clk);
            reset = 1'b0;
            frame_open = 1'b0;
            @(negedge clk);
            check(pose_r == {18'd65536, 54'd0, 18'd65536, 54'd0, 18'd65536},
                  $sformatf("frame %0d: pose_r not the identity after the reset", index));
            check(pose_t == 72'd0, $sformatf("frame %0d: pose_t not zero after the reset", index));
            check(pose_flags == 2'd0 && solve_cycles == 16'd0 && pass_cycles == 16'd0 && step_cycles == 16'd0,
                  $sformatf("frame %0d: figures not cleared by the reset", index));
            check((match_ready || LANES < 4) && !rd_en && !pose_valid, $sformatf("frame %0d: solver not idle after the reset", index));
            $display("frame %0d: cut by a reset %0d cycles after pass1_done", index, cut);
            repeat (20) @(negedge clk);
            check(!rd_en && !pose_valid, $sformatf("frame %0d: solver active after the reset", index));
            close_test($sformatf("frame %0d", index));
            return;
        end

        // Wait for the pose
        waited = 0;
        while (valid_cycle < 0 && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        check(valid_cycle >= 0, $sformatf("frame %0d: no pose_valid within %0d cycles", index, TIMEOUT));

        solve_expected = valid_cycle - clock_start_cycle;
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
        check(valid_cycle - pass1_cycle == iteration_expected,
              $sformatf("frame %0d: pose_valid %0d cycles after pass1_done, model %0d",
                        index, valid_cycle - pass1_cycle, iteration_expected));
        check(pass2_cycle - pass1_cycle == 11 + step_expected,
              $sformatf("frame %0d: pass2_start %0d cycles after pass1_done, expected %0d",
                        index, pass2_cycle - pass1_cycle, 11 + step_expected));
        check(solve_cycles == solve_expected,
              $sformatf("frame %0d: solve_cycles %0d, measured %0d", index, solve_cycles, solve_expected));
        check(solve_seen == 16, $sformatf("frame %0d: %0d solves", index, solve_seen));
        check(reads == 15 * n_targets, $sformatf("frame %0d: %0d list reads, expected %0d",
                                                  index, reads, 15 * n_targets));

        $display("frame %0d: pose_valid after %0d cycles, flags %0d, solve_cycles %0d",
                 index, valid_cycle - pass1_cycle, pose_flags, solve_cycles);

        // Release the list and idle a little
        frame_open = 1'b0;
        repeat (5) @(negedge clk);
        check(!pose_valid && !rd_en, "solver active after the frame");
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
        check(pose_r == {18'd65536, 54'd0, 18'd65536, 54'd0, 18'd65536}, "pose_r not the identity after reset");
        check(pose_t == 72'd0, "pose_t not zero after reset");
        check(match_ready || LANES < 4, "match_ready low after reset");
        check(!rd_en && !pose_valid && !pass2_start, "solver active after reset");
        close_test("reset");

        for (int f = 0; f < frames; f++)
            run_frame(f);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "pose unit bench failed");
        $finish;
    end

    initial begin
        #(TIMEOUT * 20);
        $fatal(1, "pose unit bench timed out");
    end

endmodule
