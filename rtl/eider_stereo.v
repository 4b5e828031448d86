// Stereo unit

module eider_stereo (
    input         clk,
    input         reset,
    input         scan_en,

    input  [23:0] min_weight,
    input  [15:0] ecc_limit,
    input  [19:0] row_band,
    input  [19:0] disp_min,
    input  [19:0] disp_max,
    input  [7:0]  pair_lines,
    input  [19:0] cal_cx,
    input  [19:0] cal_cy,
    input  [23:0] cal_fb,
    input  [15:0] cal_kf,

    input         blobl_valid,
    output        blobl_ready,
    input  [1:0]  blobl_kind,
    input  [11:0] blobl_line,
    input  [3:0]  blobl_flags,
    input  [23:0] blobl_m00,
    input  [35:0] blobl_m10,
    input  [35:0] blobl_m01,
    input  [47:0] blobl_m20,
    input  [47:0] blobl_m11,
    input  [47:0] blobl_m02,

    input         blobr_valid,
    output        blobr_ready,
    input  [1:0]  blobr_kind,
    input  [11:0] blobr_line,
    input  [3:0]  blobr_flags,
    input  [23:0] blobr_m00,
    input  [35:0] blobr_m10,
    input  [35:0] blobr_m01,
    input  [47:0] blobr_m20,
    input  [47:0] blobr_m11,
    input  [47:0] blobr_m02,

    output        tgt_valid,
    input         tgt_ready,
    output [1:0]  tgt_kind,
    output [19:0] tgt_x,
    output [19:0] tgt_y,
    output [19:0] tgt_z,
    output [7:0]  tgt_flags,
    output [15:0] tgt_age,

    output        ev_shape_reject,
    output        ev_pair_reject,
    output        ev_range_reject,
    output        ev_queue_drop
);

    localparam [1:0] KIND_BLOB  = 2'd0;
    localparam [1:0] KIND_LINE  = 2'd1;
    localparam [1:0] KIND_END   = 2'd2;
    localparam [1:0] KIND_START = 2'd3;

    localparam [3:0] ST_START_L = 4'd0;
    localparam [3:0] ST_START_R = 4'd1;
    localparam [3:0] ST_READ    = 4'd2;
    localparam [3:0] ST_BLOB    = 4'd3;
    localparam [3:0] ST_INSERT  = 4'd4;
    localparam [3:0] ST_RETIRE  = 4'd5;
    localparam [3:0] ST_PAIR    = 4'd6;
    localparam [3:0] ST_OFFER   = 4'd7;
    localparam [3:0] ST_FINAL   = 4'd8;
    localparam [3:0] ST_END     = 4'd9;
    localparam [3:0] ST_GAP     = 4'd10;

    localparam LEFT  = 1'b0;
    localparam RIGHT = 1'b1;

    reg [3:0] state;
    reg [3:0] resume;
    reg       turn;
    reg       done_left;
    reg       done_right;
    reg       final_q;
    reg [3:0] flags;
    reg       ready_left;
    reg       ready_right;
    reg       shape_q;
    reg       range_q;

    // Configuration copy, taken with the left frame start
    reg [23:0] min_weight_q;
    reg [15:0] ecc_limit_q;
    reg [19:0] row_band_q;
    reg [19:0] disp_min_q;
    reg [19:0] disp_max_q;
    reg [7:0]  pair_lines_q;
    reg [19:0] cal_cx_q;
    reg [19:0] cal_cy_q;
    reg [23:0] cal_fb_q;
    reg [15:0] cal_kf_q;

    // Beat of the camera whose turn it is
    wire        cur_valid = turn ? blobr_valid : blobl_valid;
    wire [1:0]  cur_kind = turn ? blobr_kind : blobl_kind;
    wire [11:0] cur_line = turn ? blobr_line : blobl_line;
    wire [3:0]  cur_flags = turn ? blobr_flags : blobl_flags;
    wire [23:0] cur_m00 = turn ? blobr_m00 : blobl_m00;
    wire [35:0] cur_m10 = turn ? blobr_m10 : blobl_m10;
    wire [35:0] cur_m01 = turn ? blobr_m01 : blobl_m01;
    wire [47:0] cur_m20 = turn ? blobr_m20 : blobl_m20;
    wire [47:0] cur_m11 = turn ? blobr_m11 : blobl_m11;
    wire [47:0] cur_m02 = turn ? blobr_m02 : blobl_m02;

    wire other_done = turn ? done_left : done_right;

    wire        arith_done;
    wire        arith_accept;
    wire [19:0] centroid_x;
    wire [19:0] centroid_y;
    wire [19:0] target_x;
    wire [19:0] target_y;
    wire [19:0] target_z;

    wire        insert_done;
    wire        retire_done;
    wire        pair_valid;
    wire [19:0] pair_cxl;
    wire [19:0] pair_cyl;
    wire [19:0] pair_cxr;

    wire room;
    wire offer_allowed;

    // Decode the step
    wire take_start = state == ST_START_L && blobl_valid && blobl_kind == KIND_START && room;
    wire blob_start = state == ST_READ && cur_valid && cur_kind == KIND_BLOB;
    wire line_retire = state == ST_READ && cur_valid && cur_kind == KIND_LINE && turn == RIGHT;
    wire retire_final = state == ST_FINAL;
    wire insert_start = state == ST_BLOB && arith_done && arith_accept;
    wire pair_start = state == ST_RETIRE && pair_valid;
    wire range_reject = state == ST_PAIR && arith_done && !arith_accept;
    wire offer = state == ST_OFFER && offer_allowed;
    wire pair_ready = range_reject || offer;
    wire push_end = state == ST_END && room;

    // Step through the merged events
    always @(posedge clk) begin
        if (reset) begin
            state <= ST_START_L;
            resume <= ST_START_L;
            turn <= LEFT;
            done_left <= 1'b0;
            done_right <= 1'b0;
            final_q <= 1'b0;
            flags <= 4'd0;
            ready_left <= 1'b0;
            ready_right <= 1'b0;
            shape_q <= 1'b0;
            range_q <= 1'b0;
        end else begin
            ready_left <= 1'b0;
            ready_right <= 1'b0;
            shape_q <= 1'b0;
            range_q <= range_reject;
            case (state)
                // Pair the frame starts, dropping anything else
                ST_START_L: begin
                    if (blobl_valid && (blobl_kind != KIND_START || room)) begin
                        ready_left <= 1'b1;
                        state <= ST_GAP;
                        resume <= (blobl_kind == KIND_START) ? ST_START_R : ST_START_L;
                    end
                    if (take_start) begin
                        turn <= LEFT;
                        done_left <= 1'b0;
                        done_right <= 1'b0;
                        flags <= 4'd0;
                    end
                end
                ST_START_R: begin
                    if (blobr_valid) begin
                        ready_right <= 1'b1;
                        state <= ST_GAP;
                        resume <= (blobr_kind == KIND_START) ? ST_READ : ST_START_R;
                    end
                end

                // Take the next event of the camera whose turn it is
                ST_READ: begin
                    if (cur_valid) begin
                        case (cur_kind)
                            KIND_BLOB: begin
                                state <= ST_BLOB;
                            end
                            KIND_LINE: begin
                                if (turn == RIGHT) begin
                                    final_q <= 1'b0;
                                    state <= ST_RETIRE;
                                end else begin
                                    ready_left <= 1'b1;
                                    turn <= done_right ? LEFT : RIGHT;
                                    state <= ST_GAP;
                                    resume <= ST_READ;
                                end
                            end
                            default: begin
                                // A frame start inside a frame ends it as a short frame and is kept
                                if (cur_kind == KIND_END) begin
                                    flags <= flags | cur_flags;
                                    ready_left <= turn == LEFT;
                                    ready_right <= turn == RIGHT;
                                end else begin
                                    flags <= flags | 4'd1;
                                end
                                if (turn == LEFT)
                                    done_left <= 1'b1;
                                else
                                    done_right <= 1'b1;
                                turn <= other_done ? turn : !turn;
                                state <= ST_GAP;
                                resume <= other_done ? ST_FINAL : ST_READ;
                            end
                        endcase
                    end
                end

                // Test the blob, then enter it into its window
                ST_BLOB: begin
                    if (arith_done) begin
                        if (arith_accept) begin
                            state <= ST_INSERT;
                        end else begin
                            shape_q <= 1'b1;
                            ready_left <= turn == LEFT;
                            ready_right <= turn == RIGHT;
                            state <= ST_GAP;
                            resume <= ST_READ;
                        end
                    end
                end
                ST_INSERT: begin
                    if (insert_done) begin
                        ready_left <= turn == LEFT;
                        ready_right <= turn == RIGHT;
                        state <= ST_GAP;
                        resume <= ST_READ;
                    end
                end

                // Retire entries and triangulate each pair
                ST_RETIRE: begin
                    if (pair_valid) begin
                        state <= ST_PAIR;
                    end else if (retire_done) begin
                        if (final_q) begin
                            state <= ST_END;
                        end else begin
                            ready_right <= 1'b1;
                            turn <= done_left ? RIGHT : LEFT;
                            state <= ST_GAP;
                            resume <= ST_READ;
                        end
                    end
                end
                ST_PAIR: begin
                    if (arith_done)
                        state <= arith_accept ? ST_OFFER : ST_RETIRE;
                end
                ST_OFFER: begin
                    if (offer_allowed)
                        state <= ST_RETIRE;
                end
                ST_FINAL: begin
                    final_q <= 1'b1;
                    state <= ST_RETIRE;
                end
                ST_END: begin
                    if (room)
                        state <= ST_START_L;
                end
                ST_GAP: begin
                    state <= resume;
                end
                default: begin
                    state <= ST_START_L;
                end
            endcase
        end
    end

    // Copy the configuration
    wire config_clk;

    eider_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (take_start | reset),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    always @(posedge config_clk) begin
        min_weight_q <= min_weight;
        ecc_limit_q <= ecc_limit;
        row_band_q <= row_band;
        disp_min_q <= (disp_min == 20'd0) ? 20'd1 : disp_min;
        disp_max_q <= disp_max;
        pair_lines_q <= pair_lines;
        cal_cx_q <= cal_cx;
        cal_cy_q <= cal_cy;
        cal_fb_q <= cal_fb;
        cal_kf_q <= cal_kf;
    end

    eider_st_arith u_arith (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .blob_start (blob_start),
        .pair_start (pair_start),
        .done       (arith_done),
        .accept     (arith_accept),
        .m00        (cur_m00),
        .m10        (cur_m10),
        .m01        (cur_m01),
        .m20        (cur_m20),
        .m11        (cur_m11),
        .m02        (cur_m02),
        .min_weight (min_weight_q),
        .ecc_limit  (ecc_limit_q),
        .pair_cxl   (pair_cxl),
        .pair_cyl   (pair_cyl),
        .pair_cxr   (pair_cxr),
        .cal_cx     (cal_cx_q),
        .cal_cy     (cal_cy_q),
        .cal_fb     (cal_fb_q),
        .cal_kf     (cal_kf_q),
        .cx         (centroid_x),
        .cy         (centroid_y),
        .target_x   (target_x),
        .target_y   (target_y),
        .target_z   (target_z)
    );

    eider_st_pairing u_pairing (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .frame_start    (take_start),
        .row_band       (row_band_q),
        .disp_min       (disp_min_q),
        .disp_max       (disp_max_q),
        .pair_lines     (pair_lines_q),
        .insert_start   (insert_start),
        .insert_camera  (turn),
        .insert_cx      (centroid_x),
        .insert_cy      (centroid_y),
        .insert_line    (cur_line),
        .insert_done    (insert_done),
        .retire_start   (line_retire || retire_final),
        .retire_all     (retire_final),
        .retire_line    (blobr_line),
        .retire_done    (retire_done),
        .pair_valid     (pair_valid),
        .pair_ready     (pair_ready),
        .pair_cxl       (pair_cxl),
        .pair_cyl       (pair_cyl),
        .pair_cxr       (pair_cxr),
        .ev_pair_reject (ev_pair_reject)
    );

    eider_st_queue u_queue (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .push_frame    (take_start || push_end),
        .push_kind     (take_start ? KIND_START : KIND_END),
        .push_flags    (take_start ? 4'd0 : flags),
        .room          (room),
        .offer         (offer),
        .offer_x       (target_x),
        .offer_y       (target_y),
        .offer_z       (target_z),
        .offer_allowed (offer_allowed),
        .tgt_valid     (tgt_valid),
        .tgt_ready     (tgt_ready),
        .tgt_kind      (tgt_kind),
        .tgt_x         (tgt_x),
        .tgt_y         (tgt_y),
        .tgt_z         (tgt_z),
        .tgt_flags     (tgt_flags),
        .tgt_age       (tgt_age),
        .ev_queue_drop (ev_queue_drop)
    );

    assign blobl_ready = ready_left;
    assign blobr_ready = ready_right;
    assign ev_shape_reject = shape_q;
    assign ev_range_reject = range_q;

endmodule
