// Status counters and last-frame figures

module eider_status (
    input          clk,
    input          reset,
    input          scan_en,

    input          ev_blob_l,
    input          ev_blob_r,
    input          ev_taint_l,
    input          ev_taint_r,
    input          ev_run_drop_l,
    input          ev_run_drop_r,
    input          ev_slot_drop_l,
    input          ev_slot_drop_r,
    input          ev_shape_reject,
    input          ev_pair_reject,
    input          ev_range_reject,
    input          ev_queue_drop,
    input          ev_list_drop,
    input          ev_short_l,
    input          ev_short_r,
    input          ev_long_l,
    input          ev_long_r,
    input          ev_load_error,
    input          ev_frame,

    input          load_busy,
    input          commit,
    input          list_release,
    input          pose_valid,
    input  [9:0]   frame_targets,
    input  [9:0]   frame_matches,
    input  [15:0]  solve_cycles,
    input  [15:0]  pass_cycles,
    input  [15:0]  step_cycles,
    input  [1:0]   pose_flags,

    output [511:0] status_words
);

    // Frame held between its commit and the list release
    reg frame_active;

    always @(posedge clk) begin
        if (reset)
            frame_active <= 1'b0;
        else if (commit)
            frame_active <= 1'b1;
        else if (list_release)
            frame_active <= 1'b0;
    end

    // Open the counter clock on any event
    wire any_event = ev_blob_l | ev_blob_r | ev_taint_l | ev_taint_r
                   | ev_run_drop_l | ev_run_drop_r | ev_slot_drop_l | ev_slot_drop_r
                   | ev_shape_reject | ev_pair_reject | ev_range_reject
                   | ev_queue_drop | ev_list_drop | ev_short_l | ev_short_r
                   | ev_long_l | ev_long_r | ev_load_error | ev_frame;

    wire counter_clk;

    eider_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (any_event | pose_valid | reset),
        .test_enable (scan_en),
        .gclk        (counter_clk)
    );

    // Event counters
    reg [31:0] frames;
    reg [31:0] blobs;
    reg [31:0] tainted;
    reg [31:0] run_drops;
    reg [31:0] slot_drops;
    reg [31:0] shape_rejects;
    reg [31:0] pair_rejects;
    reg [31:0] range_rejects;
    reg [31:0] targets_dropped;
    reg [31:0] short_frames;
    reg [31:0] long_frames;
    reg [31:0] load_errors;

    always @(posedge counter_clk) begin
        if (reset) begin
            frames <= 32'd0;
            blobs <= 32'd0;
            tainted <= 32'd0;
            run_drops <= 32'd0;
            slot_drops <= 32'd0;
            shape_rejects <= 32'd0;
            pair_rejects <= 32'd0;
            range_rejects <= 32'd0;
            targets_dropped <= 32'd0;
            short_frames <= 32'd0;
            long_frames <= 32'd0;
            load_errors <= 32'd0;
        end else begin
            frames <= frames + {31'd0, ev_frame};
            blobs <= blobs + {31'd0, ev_blob_l} + {31'd0, ev_blob_r};
            tainted <= tainted + {31'd0, ev_taint_l} + {31'd0, ev_taint_r};
            run_drops <= run_drops + {31'd0, ev_run_drop_l} + {31'd0, ev_run_drop_r};
            slot_drops <= slot_drops + {31'd0, ev_slot_drop_l} + {31'd0, ev_slot_drop_r};
            shape_rejects <= shape_rejects + {31'd0, ev_shape_reject};
            pair_rejects <= pair_rejects + {31'd0, ev_pair_reject};
            range_rejects <= range_rejects + {31'd0, ev_range_reject};
            targets_dropped <= targets_dropped + {31'd0, ev_queue_drop} + {31'd0, ev_list_drop};
            short_frames <= short_frames + {31'd0, ev_short_l} + {31'd0, ev_short_r};
            long_frames <= long_frames + {31'd0, ev_long_l} + {31'd0, ev_long_r};
            load_errors <= load_errors + {31'd0, ev_load_error};
        end
    end

    // Figures of the last posed frame
    reg [9:0]  last_targets;
    reg [9:0]  last_matches;
    reg [15:0] last_solve;
    reg [15:0] last_pass;
    reg [15:0] last_step;
    reg [1:0]  last_flags;

    always @(posedge counter_clk) begin
        if (reset) begin
            last_targets <= 10'd0;
            last_matches <= 10'd0;
            last_solve <= 16'd0;
            last_pass <= 16'd0;
            last_step <= 16'd0;
            last_flags <= 2'd0;
        end else if (pose_valid) begin
            last_targets <= frame_targets;
            last_matches <= frame_matches;
            last_solve <= solve_cycles;
            last_pass <= pass_cycles;
            last_step <= step_cycles;
            last_flags <= pose_flags;
        end
    end

    // Words 0x100 to 0x13C
    assign status_words[31:0] = {29'd0, load_busy, frame_active, ~reset};
    assign status_words[63:32] = frames;
    assign status_words[95:64] = blobs;
    assign status_words[127:96] = tainted;
    assign status_words[159:128] = run_drops;
    assign status_words[191:160] = slot_drops;
    assign status_words[223:192] = shape_rejects;
    assign status_words[255:224] = pair_rejects;
    assign status_words[287:256] = range_rejects;
    assign status_words[319:288] = targets_dropped;
    assign status_words[351:320] = short_frames;
    assign status_words[383:352] = long_frames;
    assign status_words[415:384] = load_errors;
    assign status_words[447:416] = {4'd0, last_flags, last_matches, 6'd0, last_targets};
    assign status_words[479:448] = {16'd0, last_solve};
    assign status_words[511:480] = {last_step, last_pass};

endmodule
