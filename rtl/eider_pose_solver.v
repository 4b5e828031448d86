// Pose solver

module eider_pose_solver #(
    parameter LANES = 1
) (
    input          clk,
    input          reset,
    input          scan_en,
    input  [4:0]   pivot_shift,
    input          match_valid,
    output         match_ready,
    input  [59:0]  match_p,
    input  [59:0]  match_q,
    input          pass1_done,
    input  [9:0]   frame_targets,
    input  [9:0]   frame_matches,
    input          run_cancel,
    input          commit,
    input          solve_clock_start,
    input  [15:0]  solve_clock_age,
    output         rd_en,
    output [8:0]   rd_addr,
    input          rd_grant,
    input          rd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [127:0] rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output         pose_valid,
    output [161:0] pose_r,
    output [71:0]  pose_t,
    output [1:0]   pose_flags,
    output [15:0]  solve_cycles,
    output         pose_done,
    output [15:0]  pass_cycles,
    output [15:0]  step_cycles
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] DRAIN = 2'd1;
    localparam [1:0] SOLVE = 2'd2;
    localparam [1:0] ISSUE = 2'd3;

    // The last pair of a pass reaches the sums 12 cycles after its grant
    localparam [3:0] PASS_DRAIN  = 4'd12;
    localparam [3:0] FIRST_DRAIN = 4'd9;

    localparam [161:0] IDENTITY_R = {18'd65536, 18'd0, 18'd0,
                                     18'd0, 18'd65536, 18'd0,
                                     18'd0, 18'd0, 18'd65536};

    reg  [1:0]   state;
    reg  [1:0]   phase;
    reg  [3:0]   drain_count;
    reg  [9:0]   entry;
    reg  [3:0]   solve_index;
    reg  [9:0]   targets;
    reg  [4:0]   shift;
    reg          few_matches;
    reg          pivot_failed;
    reg  [1:0]   match_lane;
    reg  [2:0]   taken;

    wire         step_done;
    wire [161:0] step_r;
    wire [71:0]  step_t;
    wire         step_pivot_fail;

    // Sequencer decodes
    wire lane_phase = (phase < LANES);
    wire step_start = (state == DRAIN) && (drain_count == 4'd0);
    wire solve_end  = (state == SOLVE) && step_done;
    wire run_end    = solve_end && (solve_index == 4'd15);
    wire next_pass  = solve_end && (solve_index != 4'd15);
    wire last_entry = (entry == targets - 10'd1);
    wire read_fire  = rd_en && rd_grant;

    // Take pass 1 matches in lane rotation. The next lane took its last pair
    // LANES matches ago, so it is free when fewer than LANES pairs were taken
    // in the last three cycles. Pass 1 offers a match only to a free lane at
    // any lane count, so match_ready gates nothing and only serves the check
    // at the top level, which synthesis leaves without cells.
    wire [1:0] taken_count = {1'b0, taken[0]} + {1'b0, taken[1]} + {1'b0, taken[2]};
    wire       lane_free   = (taken_count < LANES);
    wire       last_lane   = (match_lane == LANES - 1);

    assign match_ready = (state == IDLE) && lane_free;
    assign rd_en       = (state == ISSUE) && lane_phase;
    assign rd_addr     = entry[8:0];

    // Sequencer
    always @(posedge clk) begin
        if (reset) begin
            state        <= IDLE;
            phase        <= 2'd0;
            drain_count  <= 4'd0;
            entry        <= 10'd0;
            solve_index  <= 4'd0;
            targets      <= 10'd0;
            shift        <= 5'd0;
            few_matches  <= 1'b0;
            pivot_failed <= 1'b0;
        end else begin
            phase <= next_pass ? 2'd0 : phase + 2'd1;

            if (run_cancel) begin
                state       <= IDLE;
                solve_index <= 4'd0;
            end else begin
                case (state)
                    IDLE: begin
                        if (pass1_done) begin
                            state        <= DRAIN;
                            drain_count  <= FIRST_DRAIN;
                            solve_index  <= 4'd0;
                            targets      <= frame_targets;
                            shift        <= pivot_shift;
                            few_matches  <= (frame_matches < 10'd3);
                            pivot_failed <= 1'b0;
                        end
                    end
                    DRAIN: begin
                        drain_count <= drain_count - 4'd1;
                        if (step_start)
                            state <= SOLVE;
                    end
                    SOLVE: begin
                        if (step_done) begin
                            solve_index  <= solve_index + 4'd1;
                            pivot_failed <= pivot_failed | step_pivot_fail;
                            entry        <= 10'd0;
                            drain_count  <= PASS_DRAIN;
                            if (run_end)
                                state <= IDLE;
                            else if (targets == 10'd0)
                                state <= DRAIN;
                            else
                                state <= ISSUE;
                        end
                    end
                    ISSUE: begin
                        if (read_fire) begin
                            entry <= entry + 10'd1;
                            if (last_entry)
                                state <= DRAIN;
                        end
                    end
                endcase
            end
        end
    end

    // Follow each granted read to its data three cycles later
    // A cancel drops the reads in flight, so their data never reaches a lane.
    reg [2:0] read_pending;
    reg [5:0] read_lanes;

    always @(posedge clk) begin
        if (reset || run_cancel) begin
            read_pending <= 3'd0;
            read_lanes   <= 6'd0;
        end else begin
            read_pending <= {read_pending[1:0], read_fire};
            read_lanes   <= {read_lanes[3:0], phase};
        end
    end

    wire        list_load  = rd_valid && read_pending[2];
    wire [1:0]  list_lane  = read_lanes[5:4];
    wire        match_take = match_valid;
    wire        load_pair  = list_load ? rd_data[124] : match_take;
    wire [1:0]  load_lane  = list_load ? list_lane : match_lane;
    wire [59:0] load_p     = list_load ? rd_data[59:0] : match_p;
    wire [59:0] load_q     = list_load ? rd_data[123:64] : match_q;

    // Rotate the pass 1 lanes
    always @(posedge clk) begin
        if (reset || run_cancel) begin
            match_lane <= 2'd0;
            taken      <= 3'd0;
        end else begin
            taken <= {taken[1:0], match_take};
            if (match_take)
                match_lane <= last_lane ? 2'd0 : match_lane + 2'd1;
        end
    end

    // Working pose of the run and committed pose
    reg  [161:0] work_r;
    reg  [71:0]  work_t;
    reg  [161:0] frame_r;
    reg  [71:0]  frame_t;

    wire run_keep = few_matches || pivot_failed || step_pivot_fail;

    wire pose_gclk;

    eider_clock_gate u_pose_gate (
        .clk         (clk),
        .enable      (solve_end | commit | run_cancel | reset),
        .test_enable (scan_en),
        .gclk        (pose_gclk)
    );

    always @(posedge pose_gclk) begin
        if (reset) begin
            work_r  <= IDENTITY_R;
            work_t  <= 72'd0;
            frame_r <= IDENTITY_R;
            frame_t <= 72'd0;
        end else if (run_cancel) begin
            work_r <= frame_r;
            work_t <= frame_t;
        end else if (commit) begin
            frame_r <= work_r;
            frame_t <= work_t;
        end else if (run_end && run_keep) begin
            work_r <= frame_r;
            work_t <= frame_t;
        end else if (solve_end) begin
            work_r <= step_r;
            work_t <= step_t;
        end
    end

    assign pose_r = frame_r;
    assign pose_t = frame_t;

    // Lanes
    wire [LANES*5-1:0]  stage_valid;
    wire [LANES*42-1:0] product_square;
    wire [LANES*42-1:0] product_cross;
    wire [LANES*42-1:0] product_pair;
    wire [LANES*21-1:0] point;
    wire [LANES*22-1:0] residual;

    genvar l;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            eider_pose_lane u_lane (
                .clk            (clk),
                .reset          (reset),
                .scan_en        (scan_en),
                .flush          (run_cancel),
                .take           (load_pair && (load_lane == l)),
                .p              (load_p),
                .q              (load_q),
                .rotation       (work_r),
                .translation    (work_t),
                .stage_valid    (stage_valid[5 * l +: 5]),
                .product_square (product_square[42 * l +: 42]),
                .product_cross  (product_cross[42 * l +: 42]),
                .product_pair   (product_pair[42 * l +: 42]),
                .point          (point[21 * l +: 21]),
                .residual       (residual[22 * l +: 22])
            );
        end
    endgenerate

    // Accumulators, cleared after every solve and on a cancel
    // The clear is held for a second cycle on a cancel, because the operand
    // registers still take the contribution selected in the cancel cycle.
    reg cancel_held;

    always @(posedge clk) begin
        if (reset)
            cancel_held <= 1'b0;
        else
            cancel_held <= run_cancel;
    end

    wire [831:0] sums;

    eider_pose_accum #(
        .LANES (LANES)
    ) u_accum (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .clear          (solve_end | run_cancel | cancel_held | reset),
        .stage_valid    (stage_valid),
        .product_square (product_square),
        .product_cross  (product_cross),
        .product_pair   (product_pair),
        .point          (point),
        .residual       (residual),
        .sums           (sums)
    );

    // Solve step
    // Re-orthonormalize after every update, because the first-order update
    // stretches the rotation by about half the squared angle each time.
    // A cancel resets the step, so that a solve in progress ends at once and
    // the next run's first solve starts on time.
    wire step_reset = reset | run_cancel;

    eider_pose_step u_step (
        .clk         (clk),
        .reset       (step_reset),
        .scan_en     (scan_en),
        .start       (step_start),
        .last        (1'b1),
        .sums        (sums),
        .pivot_shift (shift),
        .r_in        (work_r),
        .t_in        (work_t),
        .done        (step_done),
        .r_out       (step_r),
        .t_out       (step_t),
        .pivot_fail  (step_pivot_fail)
    );

    // Run end and commit pulses
    reg       done_pulse;
    reg       valid_pulse;
    reg [1:0] run_flags;

    always @(posedge clk) begin
        if (reset) begin
            done_pulse  <= 1'b0;
            valid_pulse <= 1'b0;
            run_flags   <= 2'd0;
        end else begin
            done_pulse  <= run_end && !run_cancel;
            valid_pulse <= commit && !run_cancel;
            if (run_end)
                run_flags <= {pivot_failed | step_pivot_fail, few_matches};
        end
    end

    assign pose_valid = valid_pulse;
    assign pose_done  = done_pulse;

    // Span of the current pass or solve, and the solve cycle counter
    // The counter takes the age plus one, so it goes on from the age seen in
    // the start cycle and matches the 1.0 count for an age of zero.
    reg [15:0] span;
    reg [15:0] pass_length;
    reg [15:0] step_length;
    reg [15:0] solve_count;
    reg        solve_running;

    wire [15:0] age_next = (solve_clock_age == 16'hFFFF) ? 16'hFFFF : solve_clock_age + 16'd1;

    always @(posedge clk) begin
        if (reset) begin
            span          <= 16'd0;
            pass_length   <= 16'd0;
            step_length   <= 16'd0;
            solve_count   <= 16'd0;
            solve_running <= 1'b0;
        end else begin
            if (step_start)
                span <= 16'd1;
            else if (solve_end)
                span <= 16'd0;
            else if (state != IDLE)
                span <= span + 16'd1;

            if (step_start && (solve_index == 4'd1))
                pass_length <= span;
            if (solve_end && (solve_index == 4'd0))
                step_length <= span;

            if (solve_clock_start) begin
                solve_count   <= age_next;
                solve_running <= 1'b1;
            end else if (done_pulse && !run_cancel) begin
                solve_running <= 1'b0;
            end else if (solve_running && (solve_count != 16'hFFFF)) begin
                solve_count <= solve_count + 16'd1;
            end
        end
    end

    // Publish the figures of the run at its commit
    reg [1:0]  flags_out;
    reg [15:0] solve_out;
    reg [15:0] pass_out;
    reg [15:0] step_out;

    wire figure_gclk;

    eider_clock_gate u_figure_gate (
        .clk         (clk),
        .enable      (commit | reset),
        .test_enable (scan_en),
        .gclk        (figure_gclk)
    );

    always @(posedge figure_gclk) begin
        if (reset) begin
            flags_out <= 2'd0;
            solve_out <= 16'd0;
            pass_out  <= 16'd0;
            step_out  <= 16'd0;
        end else if (!run_cancel) begin
            flags_out <= run_flags;
            solve_out <= solve_count;
            pass_out  <= pass_length;
            step_out  <= step_length;
        end
    end

    assign pose_flags   = flags_out;
    assign solve_cycles = solve_out;
    assign pass_cycles  = pass_out;
    assign step_cycles  = step_out;

endmodule
