// Result packet sender

module eider_result_sender (
    input          clk,
    input          reset,
    input          scan_en,

    input  [9:0]   frame_targets,
    input  [9:0]   frame_matches,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   frame_flags,
    /* verilator lint_on UNUSEDSIGNAL */

    output         rd_en,
    output [8:0]   rd_addr,
    input          rd_grant,
    input          rd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [127:0] rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input          pose_valid,
    input  [161:0] pose_r,
    input  [71:0]  pose_t,
    input  [1:0]   pose_flags,
    input  [15:0]  solve_cycles,

    output [127:0] res_tdata,
    output         res_tvalid,
    input          res_tready,
    output         res_tuser,
    output         res_tlast,

    output         res_done,
    output         ev_frame
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] HEADER = 3'd1;
    localparam [2:0] TARGETS = 3'd2;
    localparam [2:0] POSE0 = 3'd3;
    localparam [2:0] POSE1 = 3'd4;

    // Beats held at the pins and in the queue, or still read from the list
    localparam [2:0] ROOM = 3'd5;

    reg [2:0]  state;
    reg [31:0] frame_count;
    reg [9:0]  issued;
    reg [1:0]  pending;
    reg        done_pulse;

    // Pin register and queue, each beat {tlast, tuser, tdata[125:0]}
    reg         pin_valid;
    reg [127:0] pin_beat;
    reg [127:0] queue_beat [0:3];
    reg [1:0]   queue_write;
    reg [1:0]   queue_read;
    reg [2:0]   queue_count;

    // Start a beat only while fewer than five are held or on their way. The
    // decision ignores res_tready, and a list read lands three cycles after
    // its grant, so five places keep one beat a cycle moving.
    wire [2:0] held = {2'd0, pin_valid} + queue_count + {1'd0, pending};
    wire room = held < ROOM;

    // Start beats
    assign rd_en = state == TARGETS && room && issued != frame_targets;
    assign rd_addr = issued[8:0];

    wire read_fire = rd_en & rd_grant;
    wire push_header = state == HEADER && room;
    wire push_pose0 = state == POSE0 && room && pending == 2'd0;
    wire push_pose1 = state == POSE1 && room;

    // Format the beat arriving in this cycle
    wire        matched = rd_data[124];
    wire [59:0] map_point = matched ? rd_data[123:64] : 60'd0;
    wire [127:0] target_beat = {2'b00, 1'b0, matched, map_point, 4'd0, rd_data[59:0]};

    wire [125:0] header_data = {69'd0, frame_flags[3], frame_flags[2], frame_flags[4], frame_flags[1], frame_flags[0], frame_matches, frame_targets, frame_count};
    wire [125:0] pose0_data = {pose_flags[1], pose_flags[0], solve_cycles, pose_r[107:0]};
    wire [125:0] pose1_data = {pose_t, pose_r[161:108]};

    reg [127:0] direct_beat;

    always @(*) begin
        case (state)
            HEADER: direct_beat = {2'b01, header_data};
            POSE0: direct_beat = {2'b00, pose0_data};
            default: direct_beat = {2'b10, pose1_data};
        endcase
    end

    wire         arrive = rd_valid | push_header | push_pose0 | push_pose1;
    wire [127:0] arrive_beat = rd_valid ? target_beat : direct_beat;

    // Sequence the packet from the commit
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            frame_count <= 32'd0;
            issued <= 10'd0;
            pending <= 2'd0;
        end else begin
            if (read_fire && !rd_valid)
                pending <= pending + 2'd1;
            else if (rd_valid && !read_fire)
                pending <= pending - 2'd1;
            if (read_fire)
                issued <= issued + 10'd1;
            case (state)
                IDLE: begin
                    if (pose_valid)
                        state <= HEADER;
                end
                HEADER: begin
                    if (push_header) begin
                        state <= TARGETS;
                        frame_count <= frame_count + 32'd1;
                        issued <= 10'd0;
                    end
                end
                TARGETS: begin
                    if (issued == frame_targets)
                        state <= POSE0;
                end
                POSE0: begin
                    if (push_pose0)
                        state <= POSE1;
                end
                POSE1: begin
                    if (push_pose1)
                        state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // Move beats towards the pins
    wire pop = res_tvalid & res_tready;
    wire advance = ~pin_valid | res_tready;
    wire queue_empty = queue_count == 3'd0;
    wire load_pin = advance & (~queue_empty | arrive);
    wire queue_pop = advance & ~queue_empty;
    wire queue_push = arrive & ~(advance & queue_empty);

    always @(posedge clk) begin
        if (reset) begin
            pin_valid <= 1'b0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (advance)
                pin_valid <= ~queue_empty | arrive;
            if (queue_push)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            if (queue_push && !queue_pop)
                queue_count <= queue_count + 3'd1;
            else if (queue_pop && !queue_push)
                queue_count <= queue_count - 3'd1;
        end
    end

    // Beat registers only clock while beats move
    wire beat_clk;

    eider_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (arrive | ~queue_empty | reset),
        .test_enable (scan_en),
        .gclk        (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (reset)
            pin_beat <= 128'd0;
        else if (load_pin)
            pin_beat <= queue_empty ? arrive_beat : queue_beat[queue_read];
    end

    always @(posedge beat_clk) begin
        if (queue_push)
            queue_beat[queue_write] <= arrive_beat;
    end

    // Report the packet once its last beat is taken
    always @(posedge clk) begin
        if (reset)
            done_pulse <= 1'b0;
        else
            done_pulse <= pop & pin_beat[127];
    end

    assign res_tdata = {2'b00, pin_beat[125:0]};
    assign res_tvalid = pin_valid & ~reset;
    assign res_tuser = pin_beat[126];
    assign res_tlast = pin_beat[127];
    assign res_done = done_pulse;
    assign ev_frame = done_pulse;

endmodule
