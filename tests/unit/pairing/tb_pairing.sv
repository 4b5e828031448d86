// Frame pairing bench

`timescale 1ns/1ps

module tb_pairing;

    // Clock and reset
    reg clk = 1'b0;
    reg reset = 1'b1;

    always #2 clk = ~clk;

    // Feeds, pairing unit and both input units
    reg  [39:0] tdata [0:1];
    reg         tvalid [0:1];
    wire        tready [0:1];
    reg         tuser [0:1];
    reg         tlast [0:1];
    wire        thr_req [0:1];
    reg         thr_ack [0:1];
    reg  [10:0] thr_data [0:1];
    wire        sof_accept [0:1];
    wire        line_accept [0:1];
    wire        pull_enable [0:1];
    wire        admit [0:1];
    wire        lone [0:1];
    wire        lone_busy [0:1];
    reg  [3:0]  used [0:1];
    wire        write_en [0:1];
    wire [42:0] write_entry [0:1];
    wire        empty_write [0:1];

    wire pair_busy = lone_busy[0] | lone_busy[1];

    eider_fe_pair u_pair (
        .clk          (clk),
        .isp_reset    (reset),
        .core_reset   (reset),
        .sof_left     (sof_accept[0]),
        .line_left    (line_accept[0]),
        .enable_left  (pull_enable[0]),
        .admit_left   (admit[0]),
        .lone_left    (lone[0]),
        .sof_right    (sof_accept[1]),
        .line_right   (line_accept[1]),
        .enable_right (pull_enable[1]),
        .admit_right  (admit[1]),
        .lone_right   (lone[1])
    );

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            eider_fe_input u_input (
                .clk         (clk),
                .reset       (reset),
                .scan_en     (1'b0),
                .pix_tdata   (tdata[side]),
                .pix_tvalid  (tvalid[side]),
                .pix_tready  (tready[side]),
                .pix_tuser   (tuser[side]),
                .pix_tlast   (tlast[side]),
                .thr_req     (thr_req[side]),
                .thr_ack     (thr_ack[side]),
                .thr_data    (thr_data[side]),
                .sof_accept  (sof_accept[side]),
                .line_accept (line_accept[side]),
                .pull_enable (pull_enable[side]),
                .sof_admit   (admit[side]),
                .lone        (lone[side]),
                .lone_busy   (lone_busy[side]),
                .pair_busy   (pair_busy),
                .write_used  (used[side]),
                .write_en    (write_en[side]),
                .write_entry (write_entry[side])
            );

            assign empty_write[side] = u_input.empty_write;
        end
    endgenerate

    // Options
    integer seed;
    integer cycles;
    integer same_frames;
    integer offset;
    integer short_frames;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
        if (!$value$plusargs("same=%d", same_frames))
            same_frames = 0;
        if (!$value$plusargs("offset=%d", offset))
            offset = 0;
        if (!$value$plusargs("short=%d", short_frames))
            short_frames = 0;
    end

    // Draw numbers from a xorshift generator, so that a seed gives the same
    // traffic in every simulator
    reg [31:0] state = 32'd1;

    function integer pick(input integer range);
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            pick = state % range;
        end
    endfunction

    // Frame plan of the ISP, the same for both feeds in the same-frames mode
    integer plan_lines [0:4095];
    integer plan_beats [0:4095];
    integer plan_gap [0:4095];
    integer plan_lost [0:4095];

    // Feed state
    integer frame [0:1];
    integer line [0:1];
    integer beat [0:1];
    integer wait_cycles [0:1];
    integer beats_per_line [0:1];
    integer lines_in_frame [0:1];
    integer lost [0:1];
    integer frames_sent [0:1];
    integer lost_frames;

    // Pairs as the pairing unit forms them, and each start entry written
    integer open_pair;
    integer last_pair;
    integer lone_pair [0:1];
    integer held_pair [0:1];
    integer held_frame [0:1];
    integer accept_pair [0:1];
    integer pair_of [0:1][0:4095];
    integer frame_of [0:1][0:4095];
    integer starts [0:1];
    integer errors;
    integer lone_closes;
    integer empty_frames;
    integer shared_edges;
    integer drain;
    integer k;
    integer index;
    integer tag;
    integer read;

    initial begin
        errors = 0;
        lone_closes = 0;
        empty_frames = 0;
        shared_edges = 0;
        lost_frames = 0;
        open_pair = -1;
        last_pair = -1;
        drain = 0;
        #1;
        state = 32'h9e3779b9 ^ seed;
        for (index = 0; index < 4096; index = index + 1) begin
            plan_lines[index] = (short_frames && pick(3) == 0) ? 3 + pick(10) : 26 + pick(8);
            plan_beats[index] = 2 + pick(6);
            plan_gap[index] = 20 + pick(300);
            plan_lost[index] = (!short_frames && pick(12) == 0) ? 1 + pick(2) : 0;
        end
        for (k = 0; k < 2; k = k + 1) begin
            tvalid[k] = 1'b0;
            tuser[k] = 1'b0;
            tlast[k] = 1'b0;
            tdata[k] = 40'd0;
            thr_ack[k] = 1'b0;
            thr_data[k] = 11'h400;
            used[k] = 4'd0;
            frame[k] = 0;
            line[k] = -1;
            beat[k] = 0;
            lost[k] = 0;
            frames_sent[k] = 0;
            starts[k] = 0;
            held_pair[k] = -1;
            held_frame[k] = -1;
        end
        wait_cycles[0] = 50 + ((offset < 0) ? -offset : 0);
        wait_cycles[1] = 50 + ((offset > 0) ? offset : 0);
        repeat (5) @(posedge clk);
        reset = 1'b0;
    end

    // Answer the threshold pull, with enable mostly 1
    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (thr_ack[k] != thr_req[k] && pick(4) == 0) begin
                thr_ack[k] <= thr_req[k];
                thr_data[k] <= {pick(8) != 0, 10'd0};
            end
        end
    end

    // Read the crossings, at every edge in the same-frames mode and at
    // random rates otherwise
    always @(posedge clk) begin
        if (pick(2000) == 0)
            drain <= pick(3);
        for (k = 0; k < 2; k = k + 1) begin
            read = (used[k] != 0) && (same_frames || (drain == 2) || (drain == 0 && pick(2) == 0) ||
                                      (drain == 1 && pick(16) == 0));
            if (reset) begin
                used[k] <= 4'd0;
            end else begin
                if (used[k] + write_en[k] - read > 8) begin
                    $display("ERROR: crossing %0d written while full", k);
                    errors = errors + 1;
                end
                used[k] <= used[k] + write_en[k] - read;
            end
        end
    end

    // Drive each feed
    always @(posedge clk) begin
        if (!reset) begin
            for (k = 0; k < 2; k = k + 1) begin
                if (!(tvalid[k] && !tready[k])) begin
                    tvalid[k] <= 1'b0;
                    if (wait_cycles[k] > 0) begin
                        wait_cycles[k] = wait_cycles[k] - 1;
                    end else if (line[k] < 0) begin
                        // Plan the next frame
                        line[k] = 0;
                        beat[k] = 0;
                        if (same_frames) begin
                            lines_in_frame[k] = plan_lines[frame[k]];
                            beats_per_line[k] = plan_beats[frame[k]];
                            lost[k] = (plan_lost[frame[k]] == k + 1);
                        end else begin
                            lines_in_frame[k] = 1 + pick(30);
                            beats_per_line[k] = 1 + pick(5);
                            lost[k] = 0;
                        end
                        if (lost[k])
                            lost_frames = lost_frames + 1;
                    end else if (!same_frames && line[k] > 0 && pick(3) == 0) begin
                        // Leave a random idle cycle
                    end else begin
                        tvalid[k] <= !lost[k];
                        tuser[k] <= (line[k] == 0 && beat[k] == 0);
                        tlast[k] <= (beat[k] == beats_per_line[k] - 1);
                        tdata[k] <= {8'd0, frame[k][31:0]};
                        if (line[k] == 0 && beat[k] == 0 && !lost[k])
                            frames_sent[k] = frames_sent[k] + 1;
                        if (beat[k] == beats_per_line[k] - 1) begin
                            beat[k] = 0;
                            wait_cycles[k] = same_frames ? 4 : pick(6);
                            if (line[k] == lines_in_frame[k] - 1) begin
                                line[k] = -1;
                                wait_cycles[k] = same_frames ? plan_gap[frame[k]] :
                                                 (pick(4) == 0) ? pick(600) : pick(40);
                                frame[k] = frame[k] + 1;
                            end else begin
                                line[k] = line[k] + 1;
                            end
                        end else begin
                            beat[k] = beat[k] + 1;
                        end
                    end
                end
            end
        end
    end

    // Number the pairs as the unit joins and opens them
    always @(posedge clk) begin
        if (!reset) begin
            accept_pair[0] = -1;
            accept_pair[1] = -1;
            if (lone[0] || lone[1])
                lone_closes = lone_closes + 1;
            if (lone[0])
                lone_pair[0] = open_pair;
            if (lone[1])
                lone_pair[1] = open_pair;
            if (u_pair.new_left && u_pair.new_right) begin
                last_pair = last_pair + 1;
                accept_pair[0] = last_pair;
                accept_pair[1] = last_pair;
                shared_edges = shared_edges + 1;
            end else begin
                if (u_pair.join_left)
                    accept_pair[0] = open_pair;
                if (u_pair.join_right)
                    accept_pair[1] = open_pair;
                if (u_pair.new_left) begin
                    last_pair = last_pair + 1;
                    accept_pair[0] = last_pair;
                end
                if (u_pair.new_right) begin
                    last_pair = last_pair + 1;
                    accept_pair[1] = last_pair;
                end
            end
            if (u_pair.new_left || u_pair.new_right)
                open_pair = last_pair;

            // Follow each start entry written and each start of frame taken
            for (k = 0; k < 2; k = k + 1) begin
                if (write_en[k] && !write_entry[k][42] && write_entry[k][41]) begin
                    tag = empty_write[k] ? lone_pair[k] : held_pair[k];
                    if (starts[k] > 0 && pair_of[k][starts[k] - 1] >= tag) begin
                        $display("ERROR: feed %0d writes a start of pair %0d after pair %0d at %0t ns", k, tag,
                                 pair_of[k][starts[k] - 1], $time);
                        errors = errors + 1;
                    end
                    pair_of[k][starts[k]] = tag;
                    frame_of[k][starts[k]] = empty_write[k] ? -1 : held_frame[k];
                    starts[k] = starts[k] + 1;
                end
                if (sof_accept[k]) begin
                    held_pair[k] = accept_pair[k];
                    held_frame[k] = tdata[k][31:0];
                end
            end
        end
    end

    // Compare the two cameras' frames, start by start
    integer extra;

    initial begin
        #1;
        repeat (cycles) @(posedge clk);
        for (k = 0; k < 2; k = k + 1)
            wait_cycles[k] = 1000000000;
        repeat (3000) @(posedge clk);

        // A pair still open has its first frame alone
        extra = (u_pair.open && u_pair.open_admit) ? 1 : 0;
        if (starts[0] + (u_pair.open_right ? extra : 0) != starts[1] + (u_pair.open_right ? 0 : extra)) begin
            $display("ERROR: %0d left and %0d right starts, %0d pair open", starts[0], starts[1], extra);
            errors = errors + 1;
        end
        for (index = 0; index < starts[0] && index < starts[1]; index = index + 1) begin
            if (pair_of[0][index] != pair_of[1][index]) begin
                if (errors < 20)
                    $display("ERROR: start %0d is of pair %0d on the left and %0d on the right", index,
                             pair_of[0][index], pair_of[1][index]);
                errors = errors + 1;
            end
            if (same_frames && frame_of[0][index] >= 0 && frame_of[1][index] >= 0 &&
                frame_of[0][index] != frame_of[1][index]) begin
                if (errors < 20)
                    $display("ERROR: start %0d pairs ISP frame %0d on the left with %0d on the right", index,
                             frame_of[0][index], frame_of[1][index]);
                errors = errors + 1;
            end
            if (frame_of[0][index] < 0 || frame_of[1][index] < 0)
                empty_frames = empty_frames + 1;
        end

        $display("pairing: %0d pairs, %0d and %0d starts, %0d at a shared edge, %0d lone, %0d empty frames, %0d frames lost",
                 last_pair + 1, starts[0], starts[1], shared_edges, lone_closes, empty_frames, lost_frames);
        if (errors == 0)
            $display("pairing: PASS");
        else
            $display("pairing: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
