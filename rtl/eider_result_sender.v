// Result packet sender

module eider_result_sender (
    input          clk,
    input          reset,
    input          scan_en,

    input          pass2_start,
    input  [9:0]   frame_targets,
    input  [9:0]   frame_matches,
    input  [7:0]   frame_flags,

    output         rd_en,
    output [8:0]   rd_addr,
    input          rd_grant,
    input  [127:0] rd_data,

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

    reg [2:0]  state;
    reg [31:0] frame_count;
    reg [9:0]  issued;
    reg        in_flight;
    reg        pose_seen;
    reg [1:0]  held_flags;
    reg [15:0] held_cycles;
    reg        done_pulse;

    // Pin register and skid queue, each {tlast, tuser, tdata[125:0]}
    reg         pin_valid;
    reg         skid0_valid;
    reg         skid1_valid;
    reg [127:0] pin_beat;
    reg [127:0] skid0_beat;
    reg [127:0] skid1_beat;

    // Start a beat only while fewer than three are queued or in flight. The
    // decision ignores res_tready, and a list read lands a cycle after it.
    wire [2:0] queued = {2'd0, pin_valid} + {2'd0, skid0_valid} + {2'd0, skid1_valid} + {2'd0, in_flight};
    wire room = queued < 3'd3;

    // Start beats
    assign rd_en = state == TARGETS && room && issued != frame_targets;
    assign rd_addr = issued[8:0];

    wire read_fire = rd_en & rd_grant;
    wire push_header = state == HEADER && room;
    wire push_pose0 = state == POSE0 && room && pose_seen && !in_flight;
    wire push_pose1 = state == POSE1 && room;

    // Format the beat arriving in this cycle
    wire        matched = rd_data[124];
    wire [59:0] map_point = matched ? rd_data[123:64] : 60'd0;
    wire [127:0] target_beat = {2'b00, 1'b0, matched, map_point, 4'd0, rd_data[59:0]};

    wire [125:0] header_data = {69'd0, frame_flags[3], frame_flags[2], frame_flags[4], frame_flags[1], frame_flags[0], frame_matches, frame_targets, frame_count};
    wire [125:0] pose0_data = {held_flags[1], held_flags[0], held_cycles, pose_r[107:0]};
    wire [125:0] pose1_data = {pose_t, pose_r[161:108]};

    reg [127:0] direct_beat;

    always @(*) begin
        case (state)
            HEADER: direct_beat = {2'b01, header_data};
            POSE0: direct_beat = {2'b00, pose0_data};
            default: direct_beat = {2'b10, pose1_data};
        endcase
    end

    wire         arrive = in_flight | push_header | push_pose0 | push_pose1;
    wire [127:0] arrive_beat = in_flight ? target_beat : direct_beat;

    // Sequence the packet
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            frame_count <= 32'd0;
            issued <= 10'd0;
            in_flight <= 1'b0;
        end else begin
            in_flight <= read_fire;
            if (read_fire)
                issued <= issued + 10'd1;
            case (state)
                IDLE: begin
                    if (pass2_start)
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

    // Keep the pose flags until the pose beats are queued
    always @(posedge clk) begin
        if (reset) begin
            pose_seen <= 1'b0;
            held_flags <= 2'd0;
            held_cycles <= 16'd0;
        end else if (pose_valid && state != IDLE) begin
            pose_seen <= 1'b1;
            held_flags <= pose_flags;
            held_cycles <= solve_cycles;
        end else if (push_pose1) begin
            pose_seen <= 1'b0;
        end
    end

    // Move beats towards the pins
    wire pop = res_tvalid & res_tready;
    wire advance = ~pin_valid | res_tready;

    always @(posedge clk) begin
        if (reset) begin
            pin_valid <= 1'b0;
            skid0_valid <= 1'b0;
            skid1_valid <= 1'b0;
        end else if (advance) begin
            pin_valid <= skid0_valid | arrive;
            skid0_valid <= skid1_valid | (skid0_valid & arrive);
            skid1_valid <= skid1_valid & arrive;
        end else if (arrive) begin
            skid0_valid <= 1'b1;
            skid1_valid <= skid0_valid;
        end
    end

    // Beat registers only clock while beats move
    wire beat_clk;

    eider_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (arrive | skid0_valid | reset),
        .test_enable (scan_en),
        .gclk        (beat_clk)
    );

    wire load_pin = advance & (skid0_valid | arrive);
    wire load_skid0 = advance ? (skid1_valid | (skid0_valid & arrive)) : (arrive & ~skid0_valid);
    wire load_skid1 = arrive & (advance ? skid1_valid : skid0_valid);

    always @(posedge beat_clk) begin
        if (reset)
            pin_beat <= 128'd0;
        else if (load_pin)
            pin_beat <= skid0_valid ? skid0_beat : arrive_beat;
    end

    always @(posedge beat_clk) begin
        if (load_skid0)
            skid0_beat <= (advance && skid1_valid) ? skid1_beat : arrive_beat;
        if (load_skid1)
            skid1_beat <= arrive_beat;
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
