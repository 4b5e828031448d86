// Frame pairing bench

`timescale 1ns/1ps

module tb_pairing;

    // Clock and resets
    // reset stands for both resets together, pixel_reset for rst_isp_n alone
    // as its clk_isp synchronizer gives it, and core_pin for rst_core_n alone
    // at the pin.
    reg clk = 1'b0;
    reg reset = 1'b1;
    reg pixel_reset = 1'b0;
    reg core_pin = 1'b0;

    always #2 clk = ~clk;

    // Model rst_core_n on the one bench clock
    // The pairing unit and both input units see it after two stages, as
    // core_reset, and the core side enters reset two stages later again, once
    // the entry has been passed back, and leaves it with them. The model
    // leaves out the ratio and phase of clk_core to clk_isp, the crossing's
    // own pointer resets (it loses every entry at once), and all that the
    // core side does besides counting frames and waiting for a partner.
    reg [1:0] core_stages = 2'b00;
    reg [1:0] entry_stages = 2'b00;

    always @(posedge clk) begin
        core_stages <= {core_stages[0], core_pin};
        entry_stages <= {entry_stages[0], core_stages[1]};
    end

    wire core_reset_isp = core_stages[1];
    wire core_side_reset = core_reset_isp & entry_stages[1];
    wire input_reset = reset | pixel_reset | core_reset_isp;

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
    wire        pull_valid [0:1];
    wire        admit [0:1];
    reg  [3:0]  used [0:1];
    wire        write_en [0:1];
    wire [42:0] write_entry [0:1];

    eider_fe_pair u_pair (
        .clk          (clk),
        .isp_reset    (reset | pixel_reset),
        .core_reset   (reset | core_reset_isp),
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
                .pull_valid  (pull_valid[side]),
                .other_pull_valid (pull_valid[1 - side]),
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
    integer height;
    integer spread;
    integer cut_every;
    integer cut_lines;
    integer idle;
    integer core_wait;
    integer reset_every;
    integer core_share;
    integer enable_always;
    integer stall_limit;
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
        if (!$value$plusargs("height=%d", height))
            height = 0;
        if (!$value$plusargs("spread=%d", spread))
            spread = 0;
        if (!$value$plusargs("cut=%d", cut_every))
            cut_every = 0;
        if (!$value$plusargs("cut_lines=%d", cut_lines))
            cut_lines = 2;
        if (!$value$plusargs("idle=%d", idle))
            idle = 4;
        if (!$value$plusargs("wait=%d", core_wait))
            core_wait = 0;
        if (!$value$plusargs("resets=%d", reset_every))
            reset_every = 0;
        if (!$value$plusargs("core=%d", core_share))
            core_share = 0;
        if (!$value$plusargs("stall=%d", stall_limit))
            stall_limit = 5000;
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

    integer now = 0;

    always @(posedge clk)
        now <= now + 1;

    // Frame plan of the ISP, the same for both feeds
    integer plan_lines [0:4095];
    integer plan_beats [0:4095];
    integer plan_gap [0:4095];
    reg     plan_cut [0:4095];
    integer cut_frames;

    // Feed state
    // The feed that the offset puts ahead presents each start of frame after
    // its gap. The other one presents it the offset later, or as soon as its
    // own frame has ended, so that the skew does not drift with stalls.
    integer frame [0:1];
    integer line [0:1];
    integer beat [0:1];
    integer wait_cycles [0:1];
    integer presented [0:1][0:4095];
    integer lead_feed;
    integer skew;
    integer stopping;
    integer stop_frame;

    // Start after a reset that ended the ISP frame in progress
    integer hold [0:1];
    integer ending;
    integer ended_frame;
    integer free_frame;
    integer end_lead;
    integer end_together;
    integer end_skew;

    // Crossings and the frames that each core side takes
    // A start entry carries its ISP frame number plus one in its weights.
    // An empty frame that the core side gives at a pixel reset is taken as
    // -1, and so is the missing partner of a frame that a core reset threw
    // away, since the core side counts frames from 0 again after it.
    reg [42:0] crossing [0:1][0:15];
    integer write_count [0:1];
    integer read_count [0:1];
    integer taken [0:1][0:4095];
    integer takes [0:1];
    integer since_start [0:1];

    // Starts of frame accepted, and the ISP frame at each reset alone
    reg     sent [0:1][0:4095];
    integer sof_frame [0:1];
    integer sof_cycle [0:1][0:4095];
    integer lines_since [0:1];
    integer last_start;
    integer resets;
    integer core_resets;
    integer ends;
    integer split_restarts;
    integer reset_frame [0:1023];
    integer next_reset;
    integer pulse;
    integer stalled [0:1];

    integer errors;
    integer traffic_errors;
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
    integer older;
    integer limit;
    integer later;
    integer span;

    initial begin
        errors = 0;
        traffic_errors = 0;
        empty_frames = 0;
        shared_edges = 0;
        dropped_starts = 0;
        resets = 0;
        core_resets = 0;
        ends = 0;
        split_restarts = 0;
        cut_frames = 0;
        last_start = -1;
        stopping = 0;
        stop_frame = 0;
        ending = 0;
        free_frame = -1;
        #1;
        state = 32'h9e3779b9 ^ seed;

        // Plan the frames
        for (index = 0; index < 4096; index = index + 1) begin
            if (height > 0)
                plan_lines[index] = height + pick(spread + 1);
            else
                plan_lines[index] = (short_frames && pick(3) == 0) ? 3 + pick(10) : 26 + pick(8);
            plan_beats[index] = 2 + pick(6);
            plan_gap[index] = 20 + pick(300);
            plan_cut[index] = 1'b0;

            // Cut a frame short by the next start of frame
            if (cut_every > 0 && plan_lines[index] > cut_lines && pick(cut_every) == 0) begin
                plan_lines[index] = cut_lines + pick(plan_lines[index] - cut_lines);
                plan_gap[index] = 20 + pick(40);
                plan_cut[index] = 1'b1;
            end
        end

        next_reset = reset_every ? 5000 + pick(reset_every) : -1;
        lead_feed = (offset < 0) ? 1 : 0;
        skew = (offset < 0) ? -offset : offset;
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
            lines_since[k] = 0;
            hold[k] = 0;
            stalled[k] = 0;
            for (index = 0; index < 4096; index = index + 1) begin
                presented[k][index] = -1;
                sof_cycle[k][index] = -1;
            end
        end
        wait_cycles[0] = 50;
        wait_cycles[1] = 50;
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

    // Pulse one reset alone now and then, mostly between the two starts of frame of an ISP frame
    // Across rst_core_n the ISP carries on. Across rst_isp_n it either
    // carries on, or ends the ISP frame in progress on both feeds and starts
    // the next one with the feed whose start of frame came first, or with
    // both at one edge. It carries on whenever a start of frame is waiting on
    // a feed, because a beat on the bus cannot be taken back. The choice is
    // made at the falling edge, when the feeds and the notes of accepted
    // starts of frame have settled.
    integer core_noted = 0;

    always @(negedge clk) begin
        if (!reset && reset_every) begin
            if (pixel_reset || core_pin) begin
                if (pulse == 0) begin
                    pixel_reset = 1'b0;
                    core_pin = 1'b0;
                end else begin
                    pulse = pulse - 1;
                end
            end else if (next_reset == 0 && !ending && !stopping && !core_reset_isp
                         && ((sof_frame[0] != sof_frame[1] && pick(20) == 0) || pick(2000) == 0)) begin
                pulse = 4 + pick(8);
                next_reset = reset_every / 2 + pick(reset_every);
                if (pick(100) < core_share) begin
                    core_pin = 1'b1;
                    core_noted = 0;
                    core_resets = core_resets + 1;
                end else begin
                    pixel_reset = 1'b1;
                    reset_frame[resets] = last_start;
                    resets = resets + 1;
                    if (pick(2) == 0 && last_start >= 0 && !(tvalid[0] && tuser[0]) && !(tvalid[1] && tuser[1])) begin
                        ending = 1;
                        ends = ends + 1;
                        ended_frame = last_start;
                        free_frame = last_start + 1;
                        if (sent[0][ended_frame] !== 1'b1)
                            end_lead = 1;
                        else if (sent[1][ended_frame] !== 1'b1)
                            end_lead = 0;
                        else if (sof_cycle[0][ended_frame] == sof_cycle[1][ended_frame])
                            end_lead = pick(2);
                        else
                            end_lead = (sof_cycle[0][ended_frame] < sof_cycle[1][ended_frame]) ? 0 : 1;
                        end_together = (pick(3) == 0);
                        if (end_together && (sent[0][ended_frame] !== 1'b1 || sent[1][ended_frame] !== 1'b1))
                            split_restarts = split_restarts + 1;

                        // Keep the trailing start well inside 16 lines and the frame
                        // The skew shrinks only by the gaps of the frames that
                        // follow, so it must fit the next 16 frames as well.
                        limit = 1000000;
                        for (later = free_frame; later < free_frame + 16; later = later + 1) begin
                            span = (plan_lines[later] > 16) ? 16 : plan_lines[later];
                            span = (span - 1) * (plan_beats[later] + idle) - 30;
                            if (span < limit)
                                limit = span;
                        end
                        end_skew = 1 + ((limit > 1) ? pick(limit) : 0);

                        // Drop the rest of the frame on both feeds
                        for (k = 0; k < 2; k = k + 1) begin
                            hold[k] = 1;
                            if (frame[k] <= ended_frame) begin
                                line[k] = -1;
                                frame[k] = free_frame;
                                wait_cycles[k] = plan_gap[ended_frame];
                            end
                        end
                    end
                end
                if (trace)
                    $display("cycle %0d: %0s reset after the start of ISP frame %0d, left in frame %0d line %0d, right in frame %0d line %0d, %0s",
                             now, core_pin ? "core" : "pixel", last_start, frame[0], line[0], frame[1], line[1],
                             !ending ? "carrying on" : end_together ? "ending it, next at one edge"
                             : end_lead ? "ending it, next with the right feed ahead" : "ending it, next with the left feed ahead");
            end else if (next_reset > 0) begin
                next_reset = next_reset - 1;
            end

            // Take the frame in progress of a core reset as the inputs enter it
            if (core_reset_isp && !core_noted) begin
                reset_frame[resets] = last_start;
                resets = resets + 1;
                core_noted = 1;
            end
        end
    end

    // Release the feeds after a reset that ended the frame
    // Both wait until no beat of the ended frame is left on the bus. For one
    // edge both starts of frame are offered at once, and otherwise the
    // trailing feed offers its start the drawn skew after the leading one
    // offered its own. The ISP sees only tvalid, so neither waits for tready.
    integer ending_cycles = 0;

    always @(negedge clk) begin
        if (ending) begin
            ending_cycles = ending_cycles + 1;
            if (ending_cycles == stall_limit) begin
                $display("ERROR: the feeds did not restart within %0d cycles after the reset that ended ISP frame %0d",
                         stall_limit, ended_frame);
                errors = errors + 1;
                hold[0] = 0;
                hold[1] = 0;
                ending = 0;
            end
        end else begin
            ending_cycles = 0;
        end
        if (ending) begin
            older = 0;
            for (k = 0; k < 2; k = k + 1)
                if (tvalid[k] && tdata[k][31:0] <= free_frame)
                    older = 1;
            if (!older && !pixel_reset) begin
                if (end_together) begin
                    if (wait_cycles[end_lead] == 0) begin
                        wait_cycles[0] = 0;
                        wait_cycles[1] = 0;
                        hold[0] = 0;
                        hold[1] = 0;
                        ending = 0;
                    end
                end else if (hold[end_lead]) begin
                    hold[end_lead] = 0;
                end else if (tvalid[end_lead] && tuser[end_lead] && tdata[end_lead][31:0] == free_frame + 1) begin
                    wait_cycles[1 - end_lead] = end_skew;
                    hold[1 - end_lead] = 0;
                    ending = 0;
                end
            end
        end
    end

    // Read the crossings
    // Every edge reads, unless the core waits: a core side that has taken
    // more frames than the other stops after 24 entries, as the stereo unit
    // holds a frame whose partner has not come. Either reset alone loses the
    // entries. After rst_isp_n the core side gives the camera that is behind
    // empty frames until both have taken as many, and after rst_core_n it
    // counts both cameras from 0 again, which comes to the same.
    always @(posedge clk) begin
        if (reset || pixel_reset || core_reset_isp || core_side_reset) begin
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
                    end else if (line[k] < 0 && hold[k]) begin
                        // Wait for the release after a reset
                    end else if (line[k] < 0 && k != lead_feed && frame[k] != free_frame
                                 && (presented[lead_feed][frame[k]] < 0 || now < presented[lead_feed][frame[k]] + skew)) begin
                        // Keep the skew of the setting
                    end else begin
                        if (line[k] < 0) begin
                            line[k] = 0;
                            beat[k] = 0;
                            presented[k][frame[k]] = now;
                            if (k == 0 && plan_cut[frame[k]])
                                cut_frames = cut_frames + 1;
                        end
                        tvalid[k] <= 1'b1;
                        tuser[k] <= (line[k] == 0 && beat[k] == 0);
                        tlast[k] <= (beat[k] == plan_beats[frame[k]] - 1);
                        tdata[k] <= {8'd0, frame[k] + 1};
                        if (beat[k] == plan_beats[frame[k]] - 1) begin
                            beat[k] = 0;
                            wait_cycles[k] = idle;
                            if (line[k] == plan_lines[frame[k]] - 1) begin
                                line[k] = -1;
                                wait_cycles[k] = (k == lead_feed) ? plan_gap[frame[k]] : 4;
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

    // Note each start of frame accepted and hold the traffic to the interface
    // The second start of frame of an ISP frame must come before the first
    // feed's 16th line end and before its next start of frame. A miss fails
    // the run. It is a fault of the ISP model, unless a stall that the
    // pairing caused pushed the skew out. After a reset that ended a frame
    // the model offers the next one first on the feed whose start of frame
    // came first, or on both at once, and the block must accept them in that
    // order or at one edge.
    always @(posedge clk) begin
        if (!reset) begin
            if (u_pair.new_left && u_pair.new_right)
                shared_edges = shared_edges + 1;
            for (k = 0; k < 2; k = k + 1) begin
                other = 1 - k;
                if (sof_accept[k]) begin
                    if (!admit[k])
                        dropped_starts = dropped_starts + 1;
                    tag = tdata[k][31:0] - 1;
                    if (tag <= sof_frame[k]) begin
                        $display("ERROR: traffic: %0s start of ISP frame %0d after frame %0d", k ? "right" : "left",
                                 tag, sof_frame[k]);
                        traffic_errors = traffic_errors + 1;
                    end
                    if (sent[other][tag] === 1'b1 && sof_cycle[other][tag] < now
                        && (lines_since[other] > 15 || sof_frame[other] != tag)) begin
                        $display("ERROR: traffic: %0s start of ISP frame %0d outside the skew bound, %0d line ends after the other's",
                                 k ? "right" : "left", tag, lines_since[other]);
                        traffic_errors = traffic_errors + 1;
                    end
                    if (tag == free_frame && sent[other][tag] !== 1'b1 && !(sof_accept[other] && tdata[other][31:0] == tag + 1)
                        && (sent[k][tag - 1] !== 1'b1
                            || (sent[other][tag - 1] === 1'b1 && sof_cycle[other][tag - 1] < sof_cycle[k][tag - 1]))) begin
                        $display("ERROR: %0s start of ISP frame %0d accepted first after a reset that ended frame %0d, which the other feed started first",
                                 k ? "right" : "left", tag, tag - 1);
                        errors = errors + 1;
                    end
                    sof_frame[k] = tag;
                    sof_cycle[k][tag] = now;
                    sent[k][tag] = 1'b1;
                    if (tag > last_start)
                        last_start = tag;
                    if (trace)
                        $display("cycle %0d: %0s start of ISP frame %0d, admit %0d, join %0d", now, k ? "right" : "left",
                                 tag, admit[k], k ? u_pair.join_right : u_pair.join_left);
                end
            end
            for (k = 0; k < 2; k = k + 1) begin
                if (sof_accept[k])
                    lines_since[k] = line_accept[k] ? 1 : 0;
                else if (line_accept[k])
                    lines_since[k] = lines_since[k] + 1;
            end
        end
    end

    // Fail a feed that waits too long for tready
    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            if (tvalid[k] && !tready[k])
                stalled[k] = stalled[k] + 1;
            else
                stalled[k] = 0;
            if (stalled[k] == stall_limit) begin
                $display("ERROR: the %0s feed has waited %0d cycles in ISP frame %0d line %0d", k ? "right" : "left",
                         stall_limit, frame[k], line[k]);
                errors = errors + 1;
            end
        end
    end

    // Compare the two cameras' frames, frame by frame
    // The core sides must take the same ISP frames in the same order, except
    // that an empty frame can stand in for the ISP frame in progress at a
    // reset alone or the next one, and with the enable always set, every ISP
    // frame that both feeds began must reach both, except those two.
    initial begin
        #1;
        repeat (cycles) @(posedge clk);
        next_reset = -1;
        @(posedge clk);
        wait (!ending && !pixel_reset && !core_pin && !core_side_reset);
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

        $display("pairing: %0d frames taken, %0d empty, %0d at a shared edge, %0d starts dropped, %0d cut short, %0d pixel resets, %0d ending the frame, %0d restarting at one edge after a split pair, %0d core resets",
                 takes[0], empty_frames, shared_edges, dropped_starts, cut_frames, resets - core_resets, ends, split_restarts,
                 core_resets);
        if (errors == 0 && traffic_errors == 0)
            $display("pairing: PASS");
        else
            $display("pairing: FAIL, %0d errors, %0d in the traffic", errors + traffic_errors, traffic_errors);
        $finish;
    end

endmodule
