// Indexer and load port unit bench

module tb_indexer;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always begin
        #0.454 clk = 1'b1;
        #0.455 clk = 1'b0;
    end

    // Load port pins
    reg  [63:0] ld_data = 64'd0;
    reg         ld_valid = 1'b0;
    wire        ld_ready;
    reg         ld_first = 1'b0;
    reg         ld_last = 1'b0;

    // Target stream
    reg         tgt_valid = 1'b0;
    wire        tgt_ready;
    reg  [1:0]  tgt_kind = 2'd0;
    reg  [19:0] tgt_x = 20'd0;
    reg  [19:0] tgt_y = 20'd0;
    reg  [19:0] tgt_z = 20'd0;
    reg  [7:0]  tgt_flags = 8'd0;
    reg  [15:0] tgt_age = 16'd0;
    reg  [3:0]  side_shift = 4'd4;

    // Solver and result sender side
    wire        match_valid;
    wire [59:0] match_p;
    wire [59:0] match_q;
    wire        pass1_done;
    wire [9:0]  frame_targets;
    wire [9:0]  frame_matches;
    wire [7:0]  frame_flags;
    wire        run_cancel;
    reg         pose_done = 1'b0;
    wire        commit;
    reg         list_release = 1'b0;
    wire        solve_clock_start;
    wire [15:0] solve_clock_age;

    reg          pose_rd_en = 1'b0;
    reg  [8:0]   pose_rd_addr = 9'd0;
    wire         pose_rd_grant;
    wire         pose_rd_valid;
    wire [127:0] pose_rd_data;
    reg          res_rd_en = 1'b0;
    reg  [8:0]   res_rd_addr = 9'd0;
    wire         res_rd_grant;
    wire         res_rd_valid;
    wire [127:0] res_rd_data;
    wire         ev_list_drop;

    wire        wr_valid;
    wire        wr_ready;
    wire        wr_table;
    wire [9:0]  wr_addr;
    wire [63:0] wr_data;
    wire        ev_load_error;
    wire        load_busy;

    eider_load_port u_load (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .ld_data       (ld_data),
        .ld_valid      (ld_valid),
        .ld_ready      (ld_ready),
        .ld_first      (ld_first),
        .ld_last       (ld_last),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_table      (wr_table),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .ev_load_error (ev_load_error),
        .busy          (load_busy)
    );

    eider_indexer u_index (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .side_shift        (side_shift),
        .tgt_valid         (tgt_valid),
        .tgt_ready         (tgt_ready),
        .tgt_kind          (tgt_kind),
        .tgt_x             (tgt_x),
        .tgt_y             (tgt_y),
        .tgt_z             (tgt_z),
        .tgt_flags         (tgt_flags),
        .tgt_age           (tgt_age),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_table          (wr_table),
        .wr_addr           (wr_addr),
        .wr_data           (wr_data),
        .match_valid       (match_valid),
        .match_p           (match_p),
        .match_q           (match_q),
        .pass1_done        (pass1_done),
        .frame_targets     (frame_targets),
        .frame_matches     (frame_matches),
        .frame_flags       (frame_flags),
        .run_cancel        (run_cancel),
        .pose_done         (pose_done),
        .commit            (commit),
        .list_release      (list_release),
        .solve_clock_start (solve_clock_start),
        .solve_clock_age   (solve_clock_age),
        .pose_rd_en        (pose_rd_en),
        .pose_rd_addr      (pose_rd_addr),
        .pose_rd_grant     (pose_rd_grant),
        .pose_rd_valid     (pose_rd_valid),
        .pose_rd_data      (pose_rd_data),
        .res_rd_en         (res_rd_en),
        .res_rd_addr       (res_rd_addr),
        .res_rd_grant      (res_rd_grant),
        .res_rd_valid      (res_rd_valid),
        .res_rd_data       (res_rd_data),
        .ev_list_drop      (ev_list_drop)
    );

    // Solver stand-in timing, in edges
    localparam integer SOLVER_LEAD  = 2;
    localparam integer READ_SPACING = 4;
    localparam integer PAIR_LATENCY = 3;

    // Edge counter: after edge k it reads k + 1
    integer edge_count = 0;

    always @(posedge clk)
        edge_count <= edge_count + 1;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $error("%s", what);
        end
    endtask

    // Expected figures of the frame in progress
    integer frame_number = 0;
    integer run_expected = 0;
    integer expect_start [0:1023];
    integer expect_done [0:1023];
    integer expect_targets [0:1023];
    integer expect_matches [0:1023];
    integer expect_cancel [0:1023];
    integer expect_state [0:1023];
    integer expect_commit_end;
    integer expect_flags;
    integer match_expected = 0;
    reg [59:0]  expect_p [0:1023];
    reg [59:0]  expect_q [0:1023];
    integer entry_total = 0;
    reg [127:0] entry_word [0:1023];
    reg [127:0] pair_word [0:1023];
    reg [127:0] early_word [0:1023];
    integer     early_last [0:1023];
    integer scan_expected = 0;
    integer scan_expect [0:1023];
    integer forward_expected = -1;
    integer solver_passes = 2;
    integer solver_delay = 30;

    // Observations of the frame in progress
    bit     start_seen = 0;
    integer start_edge = 0;
    integer end_edge = -1;
    integer load_errors = 0;
    integer solve_starts = 0;
    integer list_drops = 0;
    integer forwards = 0;
    integer scan_length = 0;
    integer scan_count = 0;
    integer scan_lengths [0:1023];
    integer scan_end = -1;
    integer run_count = 0;
    integer run_start [0:1023];
    integer run_scan_gap [0:1023];
    integer run_done [0:1023];
    integer run_targets [0:1023];
    integer run_matches [0:1023];
    integer run_cancel_at [0:1023];
    integer run_state_at [0:1023];
    bit     run_open = 0;
    integer last_cancel = -1;
    integer cancel_count = 0;
    integer done_count = 0;
    integer done_edge = -1;
    integer done_targets = 0;
    integer pose_done_edge = -1;
    integer commit_count = 0;
    integer commit_edge = -1;
    reg [7:0] commit_flags;
    integer match_total = 0;
    integer stray_matches = 0;
    reg [59:0] match_p_seen [0:1023];
    reg [59:0] match_q_seen [0:1023];
    reg [15:0] last_age = 16'd0;
    integer target_count = 0;

    // Pair reads in flight on both ports
    integer pose_grant_edge [0:15];
    integer pose_grant_entry [0:15];
    integer pose_grant_pass [0:15];
    integer pose_head = 0;
    integer pose_tail = 0;
    integer res_grant_edge [0:15];
    integer res_grant_entry [0:15];
    integer res_head = 0;
    integer res_tail = 0;
    integer pose_checked = 0;
    integer pose_dropped = 0;
    integer res_checked = 0;
    integer solver_pass = 2;
    bit     pose_want_grant = 1;
    bit     res_want_grant = 1;

    // Map word written during the passes
    integer map_write_pass = -1;
    integer map_write_entry = -1;
    integer map_write_address = 0;
    reg [63:0] map_write_data;
    bit     map_write_due = 0;
    integer map_write_edge = -1;

    always @(posedge clk) begin
        if (!reset) begin
            // Scans
            if (u_index.scan_active) begin
                scan_length = scan_length + 1;
            end else if (scan_length != 0) begin
                scan_lengths[scan_count] = scan_length;
                scan_count  = scan_count + 1;
                scan_length = 0;
                scan_end    = edge_count - 1;
            end

            // Targets and the frame markers
            if (solve_clock_start) begin
                solve_starts = solve_starts + 1;
                check(solve_clock_age === last_age,
                      $sformatf("solve_clock_age %h, expected %h", solve_clock_age, last_age));
            end
            if (tgt_valid && tgt_ready) begin
                last_age = tgt_age;
                if (tgt_kind == 2'd3) begin
                    start_edge = edge_count;
                    start_seen = 1;
                end
                if (tgt_kind == 2'd2)
                    end_edge = edge_count;
            end

            // Runs
            if (match_valid) begin
                if (!run_open)
                    stray_matches = stray_matches + 1;
                match_p_seen[match_total] = match_p;
                match_q_seen[match_total] = match_q;
                match_total = match_total + 1;
            end
            if (u_index.run_start) begin
                run_start[run_count]     = edge_count;
                run_scan_gap[run_count]  = edge_count - scan_end;
                run_done[run_count]      = -1;
                run_cancel_at[run_count] = -1;
                run_state_at[run_count]  = 0;
                run_count   = run_count + 1;
                run_open    = 1;
                match_total = 0;
            end
            if (pass1_done) begin
                done_edge    = edge_count - 1;
                done_targets = frame_targets;
                done_count   = done_count + 1;
                if (run_count > 0) begin
                    run_done[run_count - 1]    = done_edge;
                    run_targets[run_count - 1] = frame_targets;
                    run_matches[run_count - 1] = frame_matches;
                end
            end
            if (u_index.cancel) begin
                if (run_count > 0) begin
                    run_cancel_at[run_count - 1] = edge_count;
                    run_state_at[run_count - 1]  = u_index.run_state;
                end
                last_cancel = edge_count;
                run_open = 0;
            end
            if (pose_done)
                pose_done_edge = edge_count;
            if (commit) begin
                commit_count = commit_count + 1;
                commit_edge  = edge_count;
                commit_flags = frame_flags;
            end

            // Drop the pair reads in flight at a cancel
            if (run_cancel) begin
                check(last_cancel == edge_count - 1,
                      $sformatf("run_cancel at edge %0d, cancel at %0d", edge_count, last_cancel));
                check({u_index.u_probe.valid0, u_index.u_probe.valid1, u_index.u_probe.valid2,
                       u_index.u_probe.valid3, u_index.u_probe.valid4, u_index.u_probe.valid5,
                       u_index.u_probe.valid6, u_index.u_probe.valid7} == 8'd0
                      && u_index.u_pass1.carry_valid == 0 && !u_index.u_pass1.out_valid,
                      $sformatf("probes or pass 1 entries still in flight after the cancel at edge %0d",
                                last_cancel));
                cancel_count = cancel_count + 1;
                pose_dropped = pose_dropped + (pose_tail - pose_head);
                pose_head = pose_tail;
            end

            // Solver reads
            if (pose_head != pose_tail && pose_grant_edge[pose_head % 16] + PAIR_LATENCY < edge_count) begin
                check(0, $sformatf("no pose_rd_valid for the grant at edge %0d",
                                   pose_grant_edge[pose_head % 16]));
                pose_head = pose_head + 1;
            end
            if (pose_rd_valid) begin
                if (pose_head == pose_tail) begin
                    check(0, $sformatf("pose_rd_valid at edge %0d without a read in flight", edge_count));
                end else begin
                    check(pose_grant_edge[pose_head % 16] + PAIR_LATENCY == edge_count,
                          $sformatf("pose_rd_valid at edge %0d for the grant at %0d", edge_count,
                                    pose_grant_edge[pose_head % 16]));
                    check_pose_data(pose_grant_entry[pose_head % 16], pose_grant_pass[pose_head % 16]);
                    pose_head = pose_head + 1;
                end
            end
            if (pose_rd_en) begin
                if (pose_rd_grant) begin
                    check(pose_want_grant, $sformatf("solver read granted at edge %0d outside the passes",
                                                     edge_count));
                    pose_grant_edge[pose_tail % 16]  = edge_count;
                    pose_grant_entry[pose_tail % 16] = pose_rd_addr;
                    pose_grant_pass[pose_tail % 16]  = solver_pass;
                    pose_tail = pose_tail + 1;
                end else if (pose_want_grant) begin
                    check(last_cancel > done_edge && last_cancel < edge_count,
                          $sformatf("solver read refused at edge %0d", edge_count));
                end
            end

            // Result sender reads
            if (res_head != res_tail && res_grant_edge[res_head % 16] + PAIR_LATENCY < edge_count) begin
                check(0, $sformatf("no res_rd_valid for the grant at edge %0d",
                                   res_grant_edge[res_head % 16]));
                res_head = res_head + 1;
            end
            if (res_rd_valid) begin
                if (res_head == res_tail) begin
                    check(0, $sformatf("res_rd_valid at edge %0d without a read in flight", edge_count));
                end else begin
                    check(res_grant_edge[res_head % 16] + PAIR_LATENCY == edge_count,
                          $sformatf("res_rd_valid at edge %0d for the grant at %0d", edge_count,
                                    res_grant_edge[res_head % 16]));
                    check(res_rd_data === pair_word[res_grant_entry[res_head % 16]],
                          $sformatf("entry %0d on the result port: %h, expected %h",
                                    res_grant_entry[res_head % 16], res_rd_data,
                                    pair_word[res_grant_entry[res_head % 16]]));
                    res_checked = res_checked + 1;
                    res_head = res_head + 1;
                end
            end
            if (res_rd_en) begin
                check(res_rd_grant === res_want_grant,
                      $sformatf("result sender grant %b at edge %0d, expected %b", res_rd_grant,
                                edge_count, res_want_grant));
                if (res_rd_grant) begin
                    res_grant_edge[res_tail % 16]  = edge_count;
                    res_grant_entry[res_tail % 16] = res_rd_addr;
                    res_tail = res_tail + 1;
                end
            end

            // Load port and probes
            if (ev_load_error)
                load_errors = load_errors + 1;
            if (ev_list_drop)
                list_drops = list_drops + 1;
            if (wr_valid && wr_ready && map_write_due && !wr_table && wr_addr == map_write_address)
                map_write_edge = edge_count;
            if (u_index.u_probe.valid3 && |u_index.u_probe.forward3)
                forwards = forwards + 1;
            if (u_index.u_probe.valid7 && u_index.u_probe.matched7 && u_index.u_probe.forward7)
                forwards = forwards + 1;

        end
    end

    // Only the last run's pair data is known; earlier runs are checked for timing
    task automatic check_pose_data(input integer entry, input integer pass_number);
        reg [127:0] expected;
        if (run_count == run_expected && run_cancel_at[run_count - 1] < 0) begin
            expected = (pass_number <= early_last[entry]) ? early_word[entry] : pair_word[entry];
            check(pose_rd_data === expected,
                  $sformatf("pass %0d, entry %0d: %h, expected %h", pass_number, entry,
                            pose_rd_data, expected));
            pose_checked = pose_checked + 1;
            if (pass_number == map_write_pass && entry == map_write_entry)
                map_write_due = 1;
        end
    endtask

    // Drivers change inputs on the falling edge
    task automatic wait_edges(input integer count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_until(input integer edge_index);
        while (edge_count < edge_index)
            @(negedge clk);
    endtask

    // Solver stand-in: reads every entry once a pass, then raises pose_done
    integer solver_handled = 0;

    task automatic solve_run();
        integer done_at;
        integer count;
        integer reads;
        integer read;
        integer epoch;
        done_at = done_edge;
        count   = done_targets;
        epoch   = cancel_count;
        reads   = solver_passes * count;
        for (read = 0; read < reads && cancel_count == epoch; read = read + 1) begin
            wait_until(done_at + SOLVER_LEAD + READ_SPACING * read);
            if (cancel_count == epoch) begin
                solver_pass  = 2 + read / count;
                pose_rd_addr = read % count;
                pose_rd_en   = 1'b1;
                res_want_grant = 1'b0;
                res_rd_en    = (read == 0);
                res_rd_addr  = 9'd0;
                @(negedge clk);
                pose_rd_en = 1'b0;
                res_rd_en  = 1'b0;
            end
        end
        while (edge_count < done_at + SOLVER_LEAD + READ_SPACING * reads + solver_delay
               && cancel_count == epoch)
            @(negedge clk);
        if (cancel_count == epoch) begin
            pose_done = 1'b1;
            @(negedge clk);
            pose_done = 1'b0;
            pose_want_grant = 1'b0;
            pose_rd_en      = 1'b1;
            pose_rd_addr    = 9'd0;
            @(negedge clk);
            pose_rd_en      = 1'b0;
            pose_want_grant = 1'b1;
        end
    endtask

    initial begin
        forever begin
            @(negedge clk);
            if (done_count != solver_handled) begin
                solver_handled = done_count;
                solve_run();
            end
        end
    end

    // Load port beats
    task automatic send_beat(input bit first, input bit last, input [63:0] data);
        ld_first = first;
        ld_last  = last;
        ld_data  = data;
        ld_valid = 1'b1;
        @(posedge clk);
        while (!ld_ready)
            @(posedge clk);
        @(negedge clk);
        ld_valid = 1'b0;
    endtask

    // Beats planned against the start of the frame
    integer late_count = 0;
    integer late_offset [0:63];
    reg     late_first  [0:63];
    reg     late_last   [0:63];
    reg [63:0] late_data [0:63];

    task automatic drive_late();
        integer index;
        wait (start_seen);
        for (index = 0; index < late_count; index = index + 1) begin
            wait_until(start_edge + late_offset[index]);
            ld_first = late_first[index];
            ld_last  = late_last[index];
            ld_data  = late_data[index];
            ld_valid = 1'b1;
            @(posedge clk);
            check(ld_ready === 1'b1, $sformatf("planned beat %0d not accepted at its edge", index));
            while (!ld_ready)
                @(posedge clk);
            @(negedge clk);
            ld_valid = 1'b0;
        end
    endtask

    // Write one map word once the solver has read its entry in the given pass
    task automatic drive_map_write();
        if (map_write_pass >= 0) begin
            wait (map_write_due || commit_count != 0);
            if (map_write_due) begin
                @(negedge clk);
                send_beat(1'b1, 1'b0, {2'b00, 20'd0, map_write_address[9:0], 32'd1});
                send_beat(1'b0, 1'b1, map_write_data);
            end
        end
    endtask

    // Targets, planned against the start marker's edge
    integer target_total = 0;
    reg [1:0]  plan_kind [0:1023];
    reg [19:0] plan_x [0:1023];
    reg [19:0] plan_y [0:1023];
    reg [19:0] plan_z [0:1023];
    reg [7:0]  plan_flags [0:1023];
    integer    plan_at [0:1023];
    integer    frame_starts = 0;
    integer    frame_drops = 0;

    task automatic send_target(input [1:0] kind, input [19:0] x, input [19:0] y,
                               input [19:0] z, input [7:0] flags, input integer at);
        if (kind != 2'd3)
            wait_until(start_edge + at);
        tgt_kind  = kind;
        tgt_x     = x;
        tgt_y     = y;
        tgt_z     = z;
        tgt_flags = flags;
        tgt_age   = 16'h5a5a ^ at[15:0];
        tgt_valid = 1'b1;
        @(posedge clk);
        if (kind != 2'd3)
            check(tgt_ready === 1'b1, $sformatf("target at %0d not accepted at its edge", at));
        while (!tgt_ready)
            @(posedge clk);
        @(negedge clk);
        tgt_valid = 1'b0;
        tgt_age   = ~tgt_age;
    endtask

    task automatic send_targets();
        integer index;
        integer listed;
        listed = 0;
        frame_starts = 0;
        frame_drops  = 0;
        for (index = 0; index < target_total; index = index + 1) begin
            if (plan_kind[index] == 2'd0 && listed < 512)
                frame_starts = frame_starts + 1;
            if (plan_kind[index] == 2'd0 && listed >= 512)
                frame_drops = frame_drops + 1;
            if (plan_kind[index] == 2'd0)
                listed = listed + 1;
            if (plan_kind[index] == 2'd2 && listed == 0)
                frame_starts = frame_starts + 1;
            send_target(plan_kind[index], plan_x[index], plan_y[index], plan_z[index],
                        plan_flags[index], plan_at[index]);
        end
    endtask

    // Read the committed list through the result sender's port
    task automatic read_results();
        integer index;
        res_want_grant = 1'b1;
        for (index = 0; index < entry_total; index = index + 1) begin
            res_rd_en   = 1'b1;
            res_rd_addr = index[8:0];
            @(negedge clk);
        end
        res_rd_en = 1'b0;
        wait_edges(PAIR_LATENCY + 2);
        check(res_checked == entry_total,
              $sformatf("%0d result reads returned, expected %0d", res_checked, entry_total));
    endtask

    // Compare the list words with the model's entries
    task automatic check_entries();
        integer index;
        reg [127:0] word;
        for (index = 0; index < entry_total; index = index + 1) begin
            word = index[0] ? u_index.u_list_1.u_macro.mem[index >> 1]
                            : u_index.u_list_0.u_macro.mem[index >> 1];
            check(word === entry_word[index],
                  $sformatf("entry %0d: %h, expected %h", index, word, entry_word[index]));
        end
    endtask

    // Check the runs of the frame against the model
    function automatic integer state_code(input string name);
        if (name == "pass1")
            return 1;
        if (name == "solve")
            return 2;
        if (name == "done")
            return 3;
        return 0;
    endfunction

    task automatic check_runs();
        integer index;
        integer relative_done;
        check(run_count == run_expected,
              $sformatf("%0d runs started, expected %0d", run_count, run_expected));
        for (index = 0; index < run_expected && index < run_count; index = index + 1) begin
            relative_done = (run_done[index] < 0) ? -1 : run_done[index] - start_edge;
            check(run_start[index] - start_edge == expect_start[index],
                  $sformatf("run %0d started at %0d, expected %0d", index,
                            run_start[index] - start_edge, expect_start[index]));
            check(relative_done == expect_done[index],
                  $sformatf("run %0d: pass1_done at %0d, expected %0d", index, relative_done,
                            expect_done[index]));
            if (expect_done[index] >= 0) begin
                check(run_targets[index] == expect_targets[index],
                      $sformatf("run %0d: frame_targets %0d, expected %0d", index,
                                run_targets[index], expect_targets[index]));
                check(run_matches[index] == expect_matches[index],
                      $sformatf("run %0d: frame_matches %0d, expected %0d", index,
                                run_matches[index], expect_matches[index]));
            end
            check((run_cancel_at[index] < 0 ? -1 : run_cancel_at[index] - start_edge) == expect_cancel[index],
                  $sformatf("run %0d cancelled at %0d, expected %0d", index,
                            run_cancel_at[index] - start_edge, expect_cancel[index]));
            check(run_state_at[index] == expect_state[index],
                  $sformatf("run %0d cancelled in state %0d, expected %0d", index,
                            run_state_at[index], expect_state[index]));
        end
        check(stray_matches == 0,
              $sformatf("%0d matches came out after a cancel", stray_matches));
    endtask

    task automatic run_frame();
        integer index;
        integer last_run;
        integer expected_commit;
        start_seen     = 0;
        end_edge       = -1;
        run_count      = 0;
        commit_count   = 0;
        commit_edge    = -1;
        pose_done_edge = -1;
        stray_matches  = 0;
        map_write_due  = 0;
        map_write_edge = -1;
        fork
            send_targets();
            drive_late();
            drive_map_write();
        join
        while (commit_count == 0)
            @(negedge clk);
        wait_edges(2);

        // Runs, commit and flags
        check_runs();
        last_run = run_count - 1;
        expected_commit = ((end_edge > pose_done_edge) ? end_edge : pose_done_edge) + 1;
        check(commit_count == 1, $sformatf("commit pulsed %0d times", commit_count));
        check(commit_edge == expected_commit,
              $sformatf("commit at edge %0d, expected %0d (frame end %0d, pose_done %0d)",
                        commit_edge, expected_commit, end_edge, pose_done_edge));
        check((end_edge > pose_done_edge) == expect_commit_end,
              $sformatf("frame end at %0d and pose_done at %0d in the wrong order for this case",
                        end_edge - start_edge, pose_done_edge - start_edge));
        check(commit_flags == expect_flags,
              $sformatf("frame_flags %h at the commit, expected %h", commit_flags, expect_flags));
        check(solve_starts == frame_starts,
              $sformatf("solve_clock_start pulsed %0d times, expected %0d", solve_starts, frame_starts));
        check(list_drops == frame_drops,
              $sformatf("ev_list_drop pulsed %0d times, expected %0d", list_drops, frame_drops));

        // Matches, entries and pair reads of the last run
        check(match_total == match_expected,
              $sformatf("%0d matches, expected %0d", match_total, match_expected));
        for (index = 0; index < match_expected && index < match_total; index = index + 1)
            check(match_p_seen[index] === expect_p[index] && match_q_seen[index] === expect_q[index],
                  $sformatf("match %0d: %h %h, expected %h %h", index, match_p_seen[index],
                            match_q_seen[index], expect_p[index], expect_q[index]));
        check_entries();
        check(pose_checked == solver_passes * entry_total,
              $sformatf("%0d solver reads of the last run checked, expected %0d", pose_checked,
                        solver_passes * entry_total));
        if (map_write_pass >= 0)
            check(map_write_edge >= 0, "map word written during the passes never reached the tables");
        read_results();

        // Scans and forwarded words
        check(scan_count == scan_expected,
              $sformatf("%0d scans, expected %0d", scan_count, scan_expected));
        for (index = 0; index < scan_expected && index < scan_count; index = index + 1)
            check(scan_lengths[index] == scan_expect[index],
                  $sformatf("scan %0d took %0d cycles, expected %0d", index, scan_lengths[index],
                            scan_expect[index]));
        if (forward_expected >= 0)
            check(forwards == forward_expected,
                  $sformatf("%0d lookups used a buffered word, expected %0d", forwards, forward_expected));

        list_release = 1'b1;
        @(negedge clk);
        list_release = 1'b0;

        if (entry_total != 0)
            $display("  frame %0d: %0d targets, %0d runs, last scan end to pass 1 %0d, pass 1 %0d cycles, pass1_done to commit %0d, %0d reads dropped, %0d checks failed so far",
                     frame_number, entry_total, run_count, run_scan_gap[last_run],
                     run_done[last_run] - run_start[last_run], commit_edge - run_done[last_run],
                     pose_dropped, failed);
        else
            $display("  frame %0d: no target, end marker to pass 1 %0d, pass 1 %0d cycles, %0d checks failed so far",
                     frame_number, run_start[last_run] - end_edge,
                     run_done[last_run] - run_start[last_run], failed);
        frame_number = frame_number + 1;
        clear_frame();
    endtask

    task automatic clear_frame();
        integer index;
        for (index = 0; index < 1024; index = index + 1)
            early_last[index] = 0;
        run_expected     = 0;
        match_expected   = 0;
        entry_total      = 0;
        scan_expected    = 0;
        scan_count       = 0;
        forward_expected = -1;
        target_total     = 0;
        late_count       = 0;
        map_write_pass   = -1;
        map_write_entry  = -1;
        match_total      = 0;
        forwards         = 0;
        solve_starts     = 0;
        list_drops       = 0;
        pose_checked     = 0;
        pose_dropped     = 0;
        res_checked      = 0;
    endtask

    // Script interpreter
    integer script;
    integer status;
    string  case_name;
    string  path;
    string  word;
    string  name;
    integer value;
    integer value2;
    integer value3;
    integer value4;
    integer value5;
    reg [63:0]  data64;
    reg [127:0] data128;
    reg [59:0]  point_p;
    reg [59:0]  point_q;
    reg [19:0]  field_x;
    reg [19:0]  field_y;
    reg [19:0]  field_z;
    reg [7:0]   field_flags;

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "frames";
        if (!$value$plusargs("script=%s", path))
            path = {"tests/cases/unit_indexer/", case_name, "/script.txt"};
        script = $fopen(path, "r");
        if (script == 0)
            $fatal(1, "cannot open %s", path);
        $display("indexer unit: case %s", case_name);

        frame_number = 0;
        clear_frame();
        wait_edges(4);
        reset = 1'b0;
        wait_edges(2);

        forever begin
            status = $fscanf(script, "%s", word);
            if (status != 1 || word == "end")
                break;
            if (word == "#") begin
                status = $fgets(path, script);
                $display("  %s", path.substr(0, path.len() - 2));
            end else if (word == "shift") begin
                status = $fscanf(script, "%h", value);
                side_shift = value[3:0];
            end else if (word == "beat") begin
                status = $fscanf(script, "%d %d %h", value, value2, data64);
                send_beat(value[0], value2[0], data64);
            end else if (word == "errors") begin
                status = $fscanf(script, "%d", value);
                wait_edges(6);
                check(load_errors == value,
                      $sformatf("%0d load errors, expected %0d", load_errors, value));
            end else if (word == "reset") begin
                reset = 1'b1;
                wait_edges(4);
                reset = 1'b0;
                wait_edges(2);
            end else if (word == "solver") begin
                status = $fscanf(script, "%d %d", solver_passes, solver_delay);
            end else if (word == "target") begin
                status = $fscanf(script, "%d %h %h %h %h %d", value, field_x, field_y, field_z,
                                 field_flags, value2);
                plan_kind[target_total]  = value[1:0];
                plan_x[target_total]     = field_x;
                plan_y[target_total]     = field_y;
                plan_z[target_total]     = field_z;
                plan_flags[target_total] = field_flags;
                plan_at[target_total]    = value2;
                target_total = target_total + 1;
            end else if (word == "late") begin
                status = $fscanf(script, "%d %d %d %h", value, value2, value3, data64);
                late_offset[late_count] = value;
                late_first[late_count]  = value2[0];
                late_last[late_count]   = value3[0];
                late_data[late_count]   = data64;
                late_count = late_count + 1;
            end else if (word == "run") begin
                status = $fscanf(script, "%d %d %d %d %d %s", value, value2, value3, value4,
                                 value5, name);
                expect_start[run_expected]   = value;
                expect_done[run_expected]    = value2;
                expect_targets[run_expected] = value3;
                expect_matches[run_expected] = value4;
                expect_cancel[run_expected]  = value5;
                expect_state[run_expected]   = state_code(name);
                run_expected = run_expected + 1;
            end else if (word == "commit") begin
                status = $fscanf(script, "%s %h", name, expect_flags);
                expect_commit_end = (name == "end");
            end else if (word == "match") begin
                status = $fscanf(script, "%d %h %h", value, point_p, point_q);
                expect_p[match_expected] = point_p;
                expect_q[match_expected] = point_q;
                match_expected = match_expected + 1;
            end else if (word == "entry") begin
                status = $fscanf(script, "%d %h", value, data128);
                entry_word[value] = data128;
                entry_total = entry_total + 1;
            end else if (word == "mapwrite") begin
                status = $fscanf(script, "%d %d %d %h", map_write_pass, map_write_entry,
                                 map_write_address, map_write_data);
            end else if (word == "pair") begin
                status = $fscanf(script, "%d %h", value, data128);
                pair_word[value] = data128;
            end else if (word == "early") begin
                status = $fscanf(script, "%d %h %d", value, data128, value2);
                early_word[value] = data128;
                early_last[value] = value2;
            end else if (word == "scan") begin
                status = $fscanf(script, "%d", value);
                scan_expect[scan_expected] = value;
                scan_expected = scan_expected + 1;
            end else if (word == "forward") begin
                status = $fscanf(script, "%d", forward_expected);
            end else if (word == "release") begin
                run_frame();
            end else begin
                $fatal(1, "unknown script word %s", word);
            end
        end

        $display("indexer unit %s: %0d passed, %0d failed", case_name, passed, failed);
        if (failed != 0)
            $fatal(1, "indexer unit %s failed", case_name);
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $fatal(1, "indexer unit: watchdog expired");
    end

endmodule
