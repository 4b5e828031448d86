// Frame pairing bench

`timescale 1ns/1ps

module tb_pairing;

    // Clock and resets
    // reset stands for both resets together, and pixel_reset for rst_isp_n
    // alone, which the core side answers by evening out the frame counts.
    reg clk = 1'b0;
    reg reset = 1'b1;
    reg pixel_reset = 1'b0;

    wire input_reset = reset | pixel_reset;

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
    reg  [3:0]  used [0:1];
    wire        write_en [0:1];
    wire [42:0] write_entry [0:1];

    eider_fe_pair u_pair (
        .clk          (clk),
        .isp_reset    (input_reset),
        .core_reset   (reset),
        .sof_left     (sof_accept[0]),
        .line_left    (line_accept[0]),
        .enable_left  (pull_enable[0]),
        .admit_left   (admit[0]),
        .sof_right    (sof_accept[1]),
        .line_right   (line_accept[1]),
        .enable_right (pull_enable[1]),
        .admit_right  (admit[1])
    );

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            eider_fe_input u_input (
                .clk         (clk),
                .reset       (input_reset),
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
                .write_used  (used[side]),
                .write_en    (write_en[side]),
                .write_entry (write_entry[side])
            );
        end
    endgenerate

    // Options
    integer seed;
    integer cycles;
    integer offset;
    integer short_frames;
    integer core_wait;
    integer reset_every;
    integer enable_always;
    integer trace;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 200000;
        if (!$value$plusargs("offset=%d", offset))
            offset = 0;
        if (!$value$plusargs("short=%d", short_frames))
            short_frames = 0;
        if (!$value$plusargs("wait=%d", core_wait))
            core_wait = 0;
        if (!$value$plusargs("resets=%d", reset_every))
            reset_every = 0;
        if (!$value$plusargs("trace=%d", trace))
            trace = 0;
        enable_always = $test$plusargs("enabled");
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

    // Frame plan of the ISP, the same for both feeds
    integer plan_lines [0:4095];
    integer plan_beats [0:4095];
    integer plan_gap [0:4095];

    // Feed state
    integer frame [0:1];
    integer line [0:1];
    integer beat [0:1];
    integer wait_cycles [0:1];
    integer stopping;
    integer stop_frame;

    // Crossings and the frames that each core side takes
    // A start entry carries its ISP frame number plus one in its weights.
    // An empty frame that the core side gives at a pixel reset is taken as -1.
    reg [42:0] crossing [0:1][0:15];
    integer write_count [0:1];
    integer read_count [0:1];
    integer taken [0:1][0:4095];
    integer takes [0:1];
    integer since_start [0:1];

    // Starts of frame accepted, and the ISP frame at each pixel reset
    reg     sent [0:1][0:4095];
    integer sof_frame [0:1];
    integer last_start;
    integer resets;
    integer reset_frame [0:255];
    integer next_reset;
    integer pulse;

    integer errors;
    integer empty_frames;
    integer shared_edges;
    integer dropped_starts;
    integer k;
    integer index;
    integer tag;
    integer read;
    integer other;
    integer allowed;
    integer found;
    integer extra;
    integer stuck;

    initial begin
        errors = 0;
        empty_frames = 0;
        shared_edges = 0;
        dropped_starts = 0;
        resets = 0;
        last_start = -1;
        stopping = 0;
        stop_frame = 0;
        #1;
        state = 32'h9e3779b9 ^ seed;
        for (index = 0; index < 4096; index = index + 1) begin
            plan_lines[index] = (short_frames && pick(3) == 0) ? 3 + pick(10) : 26 + pick(8);
            plan_beats[index] = 2 + pick(6);
            plan_gap[index] = 20 + pick(300);
        end
        next_reset = reset_every ? 5000 + pick(reset_every) : -1;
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
            write_count[k] = 0;
            read_count[k] = 0;
            takes[k] = 0;
            since_start[k] = 0;
            sof_frame[k] = -1;
        end
        wait_cycles[0] = 50 + ((offset < 0) ? -offset : 0);
        wait_cycles[1] = 50 + ((offset > 0) ? offset : 0);
        repeat (5) @(posedge clk);
        reset = 1'b0;
    end

    // Answer the threshold pull, with the enable set, or 0 for about one copy in eight
    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (thr_ack[k] != thr_req[k] && pick(4) == 0) begin
                thr_ack[k] <= thr_req[k];
                thr_data[k] <= {enable_always || pick(8) != 0, 10'd0};
            end
        end
    end

    // Pulse the pixel reset now and then, mostly between the two starts of frame of an ISP frame
    // The ISP then drops the rest of the frame in progress on both feeds and
    // starts them again together or with either one up to 60 cycles behind,
    // or it carries on.
    always @(posedge clk) begin
        if (!reset && reset_every) begin
            if (pixel_reset) begin
                if (pulse == 0)
                    pixel_reset <= 1'b0;
                else
                    pulse = pulse - 1;
            end else if (next_reset == 0 && ((sof_frame[0] != sof_frame[1] && pick(20) == 0) || pick(2000) == 0)) begin
                pixel_reset <= 1'b1;
                pulse = 4 + pick(8);
                next_reset = reset_every / 2 + pick(reset_every);
                reset_frame[resets] = last_start;
                resets = resets + 1;
                if (trace)
                    $display("%0t ns: pixel reset after the start of ISP frame %0d, left in frame %0d line %0d, right in frame %0d line %0d",
                             $time, last_start, frame[0], line[0], frame[1], line[1]);
                if (pick(2) == 0) begin
                    tag = pick(3);
                    for (k = 0; k < 2; k = k + 1) begin
                        if (frame[k] == last_start) begin
                            wait_cycles[k] = plan_gap[frame[k]] + ((tag == k + 1) ? 1 + pick(60) : 0);
                            line[k] = -1;
                            frame[k] = frame[k] + 1;
                        end
                    end
                end
            end else if (next_reset > 0) begin
                next_reset = next_reset - 1;
            end
        end
    end

    // Read the crossings
    // Every edge reads, unless the core waits: a core side that has taken
    // more frames than the other stops after 24 entries, as the stereo unit
    // holds a frame whose partner has not come. A pixel reset loses the
    // entries, and the core side then gives the camera that is behind empty
    // frames until both have taken as many.
    always @(posedge clk) begin
        if (reset || pixel_reset) begin
            for (k = 0; k < 2; k = k + 1) begin
                used[k] <= 4'd0;
                read_count[k] = write_count[k];
            end
            while (!reset && takes[0] != takes[1]) begin
                k = (takes[0] < takes[1]) ? 0 : 1;
                taken[k][takes[k]] = -1;
                takes[k] = takes[k] + 1;
                since_start[k] = 0;
            end
        end else begin
            for (k = 0; k < 2; k = k + 1) begin
                other = 1 - k;
                read = (used[k] != 0) && !(core_wait && takes[k] > takes[other] && since_start[k] >= 24);
                if (used[k] + write_en[k] - read > 8) begin
                    $display("ERROR: crossing %0d written while full", k);
                    errors = errors + 1;
                end
                if (write_en[k]) begin
                    crossing[k][write_count[k] % 16] = write_entry[k];
                    write_count[k] = write_count[k] + 1;
                end
                if (read) begin
                    if (!crossing[k][read_count[k] % 16][42] && crossing[k][read_count[k] % 16][41]) begin
                        taken[k][takes[k]] = crossing[k][read_count[k] % 16][19:0] - 1;
                        takes[k] = takes[k] + 1;
                        since_start[k] = 0;
                    end else begin
                        since_start[k] = since_start[k] + 1;
                    end
                    read_count[k] = read_count[k] + 1;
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
                    end else if (line[k] < 0 && stopping && frame[k] >= stop_frame) begin
                        // Send no more frames
                    end else begin
                        if (line[k] < 0) begin
                            line[k] = 0;
                            beat[k] = 0;
                        end
                        tvalid[k] <= 1'b1;
                        tuser[k] <= (line[k] == 0 && beat[k] == 0);
                        tlast[k] <= (beat[k] == plan_beats[frame[k]] - 1);
                        tdata[k] <= {8'd0, frame[k] + 1};
                        if (beat[k] == plan_beats[frame[k]] - 1) begin
                            beat[k] = 0;
                            wait_cycles[k] = 4;
                            if (line[k] == plan_lines[frame[k]] - 1) begin
                                line[k] = -1;
                                wait_cycles[k] = plan_gap[frame[k]];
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

    // Note each start of frame accepted
    always @(posedge clk) begin
        if (!reset) begin
            if (u_pair.new_left && u_pair.new_right)
                shared_edges = shared_edges + 1;
            for (k = 0; k < 2; k = k + 1) begin
                if (sof_accept[k]) begin
                    if (!admit[k])
                        dropped_starts = dropped_starts + 1;
                    tag = tdata[k][31:0];
                    sof_frame[k] = tag - 1;
                    sent[k][tag - 1] = 1'b1;
                    if (tag - 1 > last_start)
                        last_start = tag - 1;
                    if (trace)
                        $display("%0t ns: %0s start of ISP frame %0d, admit %0d, join %0d", $time, k ? "right" : "left",
                                 tag - 1, admit[k], k ? u_pair.join_right : u_pair.join_left);
                end
            end
        end
    end

    // Compare the two cameras' frames, frame by frame
    // The core sides must take the same ISP frames in the same order, except
    // that an empty frame can stand in for one of the two ISP frames from a
    // pixel reset on, and with the enable always set, every ISP frame that
    // both feeds began must reach both, except those two.
    initial begin
        #1;
        repeat (cycles) @(posedge clk);
        next_reset = -1;
        stop_frame = ((frame[0] > frame[1]) ? frame[0] : frame[1]) + 1;
        stopping = 1;
        repeat (20000) @(posedge clk);

        // A pair still open has its first frame alone
        extra = (u_pair.open && u_pair.open_admit) ? 1 : 0;
        if (takes[0] + (u_pair.open_right ? extra : 0) != takes[1] + (u_pair.open_right ? 0 : extra)) begin
            $display("ERROR: the core sides took %0d left and %0d right frames, %0d pair open", takes[0], takes[1], extra);
            errors = errors + 1;
        end
        for (index = 0; index < takes[0] && index < takes[1]; index = index + 1) begin
            if (taken[0][index] >= 0 && taken[1][index] >= 0 && taken[0][index] != taken[1][index]) begin
                if (errors < 20)
                    $display("ERROR: frame %0d pairs ISP frame %0d on the left with %0d on the right", index,
                             taken[0][index], taken[1][index]);
                errors = errors + 1;
            end
            if (taken[0][index] < 0 || taken[1][index] < 0) begin
                empty_frames = empty_frames + 1;
                tag = (taken[0][index] < 0) ? taken[1][index] : taken[0][index];
                allowed = (tag < 0);
                for (k = 0; k < resets; k = k + 1)
                    if (tag == reset_frame[k] || tag == reset_frame[k] + 1)
                        allowed = 1;
                if (!allowed) begin
                    if (errors < 20)
                        $display("ERROR: frame %0d pairs ISP frame %0d with an empty frame", index, tag);
                    errors = errors + 1;
                end
            end
        end
        if (enable_always) begin
            for (tag = 0; tag < stop_frame; tag = tag + 1) begin
                if (sent[0][tag] === 1'b1 && sent[1][tag] === 1'b1) begin
                    allowed = 0;
                    for (k = 0; k < resets; k = k + 1)
                        if (tag == reset_frame[k] || tag == reset_frame[k] + 1)
                            allowed = 1;
                    found = 0;
                    for (index = 0; index < takes[0] && index < takes[1]; index = index + 1)
                        if (taken[0][index] == tag && taken[1][index] == tag)
                            found = 1;
                    if (!found && !allowed) begin
                        if (errors < 20)
                            $display("ERROR: ISP frame %0d did not reach the core sides as a pair", tag);
                        errors = errors + 1;
                    end
                end
            end
        end

        // Every frame must have been sent, so no feed was left stalled
        stuck = 0;
        for (k = 0; k < 2; k = k + 1)
            if (tvalid[k] || line[k] >= 0)
                stuck = 1;
        if (stuck) begin
            $display("ERROR: a feed is still sending at the end, left line %0d, right line %0d", line[0], line[1]);
            errors = errors + 1;
        end

        $display("pairing: %0d frames taken, %0d empty, %0d pairs at a shared edge, %0d starts of frame dropped, %0d pixel resets",
                 takes[0], empty_frames, shared_edges, dropped_starts, resets);
        if (errors == 0)
            $display("pairing: PASS");
        else
            $display("pairing: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
