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
    reg  [3:0]  side_shift = 4'd4;

    wire        match_valid;
    reg         match_ready = 1'b1;
    wire [59:0] match_p;
    wire [59:0] match_q;
    wire        pass1_done;
    wire [9:0]  frame_targets;
    wire [9:0]  frame_matches;
    wire [7:0]  frame_flags;
    reg         list_release = 1'b0;
    wire        solve_clock_start;

    reg          pose_rd_en = 1'b0;
    reg  [8:0]   pose_rd_addr = 9'd0;
    wire         pose_rd_grant;
    wire [127:0] pose_rd_data;
    reg          res_rd_en = 1'b0;
    reg  [8:0]   res_rd_addr = 9'd0;
    wire         res_rd_grant;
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
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_table          (wr_table),
        .wr_addr           (wr_addr),
        .wr_data           (wr_data),
        .match_valid       (match_valid),
        .match_ready       (match_ready),
        .match_p           (match_p),
        .match_q           (match_q),
        .pass1_done        (pass1_done),
        .frame_targets     (frame_targets),
        .frame_matches     (frame_matches),
        .frame_flags       (frame_flags),
        .list_release      (list_release),
        .solve_clock_start (solve_clock_start),
        .pose_rd_en        (pose_rd_en),
        .pose_rd_addr      (pose_rd_addr),
        .pose_rd_grant     (pose_rd_grant),
        .pose_rd_data      (pose_rd_data),
        .res_rd_en         (res_rd_en),
        .res_rd_addr       (res_rd_addr),
        .res_rd_grant      (res_rd_grant),
        .res_rd_data       (res_rd_data),
        .ev_list_drop      (ev_list_drop)
    );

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

    // Observations
    integer start_edge = 0;
    integer end_edge = 0;
    integer done_edge = 0;
    integer done_seen = 0;
    integer load_errors = 0;
    integer solve_starts = 0;
    integer list_drops = 0;
    integer forwards = 0;
    integer scan_length = 0;
    integer scan_count = 0;
    integer scan_lengths [0:1023];
    integer match_total = 0;
    reg [9:0]   match_index [0:1023];
    reg [59:0]  match_p_seen [0:1023];
    reg [59:0]  match_q_seen [0:1023];
    reg [9:0]   done_targets;
    reg [9:0]   done_matches;
    reg [7:0]   done_flags;
    integer target_count = 0;

    always @(posedge clk) begin
        if (!reset) begin
            if (tgt_valid && tgt_ready) begin
                if (tgt_kind == 2'd3)
                    start_edge = edge_count;
                if (tgt_kind == 2'd2)
                    end_edge = edge_count;
            end
            if (match_valid && match_ready) begin
                match_p_seen[match_total] = match_p;
                match_q_seen[match_total] = match_q;
                match_total = match_total + 1;
            end
            if (pass1_done) begin
                done_edge    = edge_count - 1;
                done_seen    = done_seen + 1;
                done_targets = frame_targets;
                done_matches = frame_matches;
                done_flags   = frame_flags;
            end
            if (ev_load_error)
                load_errors = load_errors + 1;
            if (ld_valid && !ld_ready)
                load_waits = load_waits + 1;
            if (solve_clock_start)
                solve_starts = solve_starts + 1;
            if (ev_list_drop)
                list_drops = list_drops + 1;
            if (u_index.u_probe.valid3 && |u_index.u_probe.forward3 && u_index.advance)
                forwards = forwards + 1;
            if (u_index.u_probe.valid7 && u_index.u_probe.matched7 && u_index.u_probe.forward7
                && u_index.advance)
                forwards = forwards + 1;
            if (u_index.scan_active) begin
                scan_length = scan_length + 1;
            end else if (scan_length != 0) begin
                scan_lengths[scan_count] = scan_length;
                scan_count = scan_count + 1;
                scan_length = 0;
            end
        end
    end

    // Drivers change inputs on the falling edge
    task automatic wait_edges(input integer count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_until(input integer edge_index);
        while (edge_count < edge_index)
            @(negedge clk);
    endtask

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

    // Beats and stalls planned against the frame end
    integer late_count = 0;
    integer late_offset [0:63];
    reg     late_first  [0:63];
    reg     late_last   [0:63];
    reg [63:0] late_data [0:63];
    integer stall_count = 0;
    integer stall_offset [0:15];
    integer stall_length [0:15];
    integer background_count = 0;
    reg     background_first [0:4095];
    reg     background_last  [0:4095];
    reg [63:0] background_data [0:4095];
    integer load_waits = 0;

    task automatic drive_late();
        integer index;
        for (index = 0; index < late_count; index = index + 1) begin
            wait_until(end_edge + late_offset[index]);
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

    // Beats sent as fast as ld_ready allows from the frame end on
    task automatic drive_background();
        integer index;
        if (background_count != 0) begin
            wait_until(end_edge + 1);
            for (index = 0; index < background_count; index = index + 1)
                send_beat(background_first[index], background_last[index], background_data[index]);
        end
    endtask

    task automatic drive_stalls();
        integer index;
        for (index = 0; index < stall_count; index = index + 1) begin
            wait_until(end_edge + stall_offset[index]);
            match_ready = 1'b0;
            wait_edges(stall_length[index]);
            match_ready = 1'b1;
        end
    endtask

    task automatic send_target(input [1:0] kind, input [19:0] x, input [19:0] y,
                               input [19:0] z, input [7:0] flags, input integer at);
        integer planned;
        if (kind != 2'd3) begin
            planned = start_edge + at;
            wait_until(planned);
        end
        tgt_kind  = kind;
        tgt_x     = x;
        tgt_y     = y;
        tgt_z     = z;
        tgt_flags = flags;
        tgt_valid = 1'b1;
        @(posedge clk);
        if (kind != 2'd3)
            check(tgt_ready === 1'b1, $sformatf("target at %0d not accepted at its edge", at));
        while (!tgt_ready)
            @(posedge clk);
        @(negedge clk);
        tgt_valid = 1'b0;
        if (kind == 2'd0)
            target_count = target_count + 1;
    endtask

    // Read the list back through both ports, checking the grants
    integer entry_total = 0;
    reg [127:0] entry_word [0:1023];

    task automatic read_entries();
        integer first;
        integer second;
        integer step;
        bit     same_bank;
        step = 0;
        first = 0;
        while (first < entry_total) begin
            second = first + 1 + (step % 2);
            same_bank = ((first % 2) == (second % 2));
            pose_rd_en   = 1'b1;
            pose_rd_addr = first[8:0];
            res_rd_en    = (second < entry_total);
            res_rd_addr  = second[8:0];
            #0.1;
            check(pose_rd_grant === 1'b1, "solver read not granted");
            if (second < entry_total)
                check(res_rd_grant === !same_bank, "result sender grant against the bank rule");
            @(negedge clk);
            pose_rd_en = 1'b0;
            res_rd_en  = 1'b0;
            check(pose_rd_data === entry_word[first],
                  $sformatf("entry %0d: %h, expected %h", first, pose_rd_data, entry_word[first]));
            if (second < entry_total && !same_bank)
                check(res_rd_data === entry_word[second],
                      $sformatf("entry %0d on the result port: %h, expected %h",
                                second, res_rd_data, entry_word[second]));
            first = (second < entry_total && !same_bank) ? first + 2 : first + 1;
            step = step + 1;
        end
    endtask

    // Script interpreter
    integer script;
    integer status;
    string  case_name;
    string  path;
    string  word;
    integer value;
    integer value2;
    integer value3;
    integer value4;
    reg [63:0]  data64;
    reg [127:0] data128;
    reg [59:0]  point_p;
    reg [59:0]  point_q;
    reg [19:0]  field_x;
    reg [19:0]  field_y;
    reg [19:0]  field_z;
    reg [7:0]   field_flags;
    integer expect_cycles;
    integer expect_targets;
    integer expect_matches;
    integer expect_flags;
    integer match_expected;
    integer scan_expected;
    integer frame_number;
    integer frame_starts;
    integer frame_drops;

    task automatic expect_frame();
        fork
            drive_late();
            drive_stalls();
            drive_background();
        join
        while (done_seen == 0)
            @(negedge clk);
        check(done_edge - end_edge == expect_cycles,
              $sformatf("pass 1 took %0d cycles, expected %0d", done_edge - end_edge, expect_cycles));
        check(done_targets == expect_targets,
              $sformatf("frame_targets %0d, expected %0d", done_targets, expect_targets));
        check(done_matches == expect_matches,
              $sformatf("frame_matches %0d, expected %0d", done_matches, expect_matches));
        check(done_flags == expect_flags,
              $sformatf("frame_flags %h, expected %h", done_flags, expect_flags));
        check(solve_starts == frame_starts,
              $sformatf("solve_clock_start pulsed %0d times, expected %0d", solve_starts, frame_starts));
        check(list_drops == frame_drops,
              $sformatf("ev_list_drop pulsed %0d times, expected %0d", list_drops, frame_drops));
    endtask

    task automatic finish_frame();
        check(match_total == match_expected,
              $sformatf("%0d matches, expected %0d", match_total, match_expected));
        check(scan_count == scan_expected,
              $sformatf("%0d scans, expected %0d", scan_count, scan_expected));
        read_entries();
        list_release = 1'b1;
        @(negedge clk);
        list_release = 1'b0;
        $display("  frame %0d: %0d targets, %0d matches, pass 1 in %0d cycles, %0d checks failed so far",
                 frame_number, expect_targets, match_total, done_edge - end_edge, failed);
        frame_number  = frame_number + 1;
        done_seen     = 0;
        match_total   = 0;
        match_expected = 0;
        scan_count    = 0;
        scan_expected = 0;
        entry_total   = 0;
        late_count    = 0;
        stall_count   = 0;
        background_count = 0;
        load_waits    = 0;
        forwards      = 0;
        solve_starts  = 0;
        list_drops    = 0;
        target_count  = 0;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "frames";
        path = {"tests/cases/unit_indexer/", case_name, "/script.txt"};
        script = $fopen(path, "r");
        if (script == 0)
            $fatal(1, "cannot open %s", path);
        $display("indexer unit: case %s", case_name);

        frame_number   = 0;
        match_expected = 0;
        scan_expected  = 0;
        frame_starts   = 0;
        frame_drops    = 0;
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
            end else if (word == "target") begin
                status = $fscanf(script, "%d %h %h %h %h %d", value, field_x, field_y, field_z,
                                 field_flags, value2);
                if (value == 3) begin
                    frame_starts = 0;
                    frame_drops  = 0;
                end
                if (value == 0 && target_count < 512)
                    frame_starts = frame_starts + 1;
                if (value == 0 && target_count >= 512)
                    frame_drops = frame_drops + 1;
                if (value == 2 && target_count == 0)
                    frame_starts = frame_starts + 1;
                send_target(value[1:0], field_x, field_y, field_z, field_flags, value2);
            end else if (word == "late") begin
                status = $fscanf(script, "%d %d %d %h", value, value2, value3, data64);
                late_offset[late_count] = value;
                late_first[late_count]  = value2[0];
                late_last[late_count]   = value3[0];
                late_data[late_count]   = data64;
                late_count = late_count + 1;
            end else if (word == "background") begin
                status = $fscanf(script, "%d %d %h", value, value2, data64);
                background_first[background_count] = value[0];
                background_last[background_count]  = value2[0];
                background_data[background_count]  = data64;
                background_count = background_count + 1;
            end else if (word == "waits") begin
                check(load_waits > 0, "ld_ready never fell while the buffer was held");
                $display("  ld_ready was low for %0d cycles of valid beats", load_waits);
            end else if (word == "stall") begin
                status = $fscanf(script, "%d %d", value, value2);
                stall_offset[stall_count] = value;
                stall_length[stall_count] = value2;
                stall_count = stall_count + 1;
            end else if (word == "expect") begin
                status = $fscanf(script, "%d %d %d %h", expect_cycles, expect_targets,
                                 expect_matches, expect_flags);
                expect_frame();
            end else if (word == "match") begin
                status = $fscanf(script, "%d %h %h", value, point_p, point_q);
                if (match_expected < match_total) begin
                    check(match_p_seen[match_expected] === point_p && match_q_seen[match_expected] === point_q,
                          $sformatf("match %0d (entry %0d): %h %h, expected %h %h", match_expected, value,
                                    match_p_seen[match_expected], match_q_seen[match_expected],
                                    point_p, point_q));
                end
                match_expected = match_expected + 1;
            end else if (word == "entry") begin
                status = $fscanf(script, "%d %h", value, data128);
                entry_word[value] = data128;
                entry_total = entry_total + 1;
            end else if (word == "scan") begin
                status = $fscanf(script, "%d", value);
                if (scan_expected < scan_count)
                    check(scan_lengths[scan_expected] == value,
                          $sformatf("scan %0d took %0d cycles, expected %0d", scan_expected,
                                    scan_lengths[scan_expected], value));
                scan_expected = scan_expected + 1;
            end else if (word == "forward") begin
                status = $fscanf(script, "%d", value);
                check(forwards == value,
                      $sformatf("%0d lookups used a buffered word, expected %0d", forwards, value));
            end else if (word == "release") begin
                finish_frame();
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
