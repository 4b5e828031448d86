// Stereo pairing windows

module eider_st_pairing (
    input         clk,
    input         reset,
    input         scan_en,

    input         frame_start,
    input  [19:0] row_band,
    input  [19:0] disp_min,
    input  [19:0] disp_max,
    input  [7:0]  pair_lines,

    input         insert_start,
    input         insert_camera,
    input  [19:0] insert_cx,
    input  [19:0] insert_cy,
    input  [11:0] insert_line,
    output        insert_done,

    input         retire_start,
    input         retire_all,
    input  [11:0] retire_line,
    output        retire_done,

    output        pair_valid,
    input         pair_ready,
    output [19:0] pair_cxl,
    output [19:0] pair_cyl,
    output [19:0] pair_cxr,

    output        ev_pair_reject
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] PENDING = 2'd1;
    localparam [1:0] HELD    = 2'd2;

    localparam [3:0] IDLE      = 4'd0;
    localparam [3:0] INS_CHECK = 4'd1;
    localparam [3:0] INS_INIT  = 4'd2;
    localparam [3:0] INS_SCAN  = 4'd3;
    localparam [3:0] INS_WRITE = 4'd4;
    localparam [3:0] RET_INIT  = 4'd5;
    localparam [3:0] RET_NEXT  = 4'd6;
    localparam [3:0] RET_READ  = 4'd7;
    localparam [3:0] PARTNER   = 4'd8;
    localparam [3:0] DECIDE    = 4'd9;
    localparam [3:0] CLEAN     = 4'd10;
    localparam [3:0] PAIR_WAIT = 4'd11;

    reg [3:0]  state;
    reg        side;
    reg        forced;
    reg        all_q;
    reg [15:0] to_visit;
    reg        insert_done_q;
    reg        retire_done_q;
    reg        reject_q;

    // Visited entry and the entry in its partner slot
    reg [3:0]  e_slot;
    reg [1:0]  e_count;
    reg [3:0]  e_partner;
    reg [19:0] e_cx;
    reg [19:0] e_cy;
    reg [1:0]  p_state;
    reg [1:0]  p_count;
    reg [3:0]  p_partner;
    reg [19:0] p_cx;
    reg [19:0] p_cy;
    reg [11:0] p_line;

    // Compare pipeline of a new entry
    reg        s1_valid;
    reg [3:0]  s1_slot;
    reg        s2_valid;
    reg [3:0]  s2_slot;
    reg        s3_valid;
    reg [20:0] s3_dx;
    reg [19:0] s3_dy;
    reg [11:0] s3_dl;
    reg [3:0]  s3_slot;
    reg [1:0]  s3_count;
    reg [3:0]  s3_partner;
    reg [11:0] new_line;
    reg [1:0]  n_count;
    reg [3:0]  n_partner;

    // Window ports
    wire [3:0]  position   [0:1];
    wire [15:0] pending    [0:1];
    wire [1:0]  rd_state   [0:1];
    wire [1:0]  rd_count   [0:1];
    wire [3:0]  rd_partner [0:1];
    wire [19:0] rd_cx      [0:1];
    wire [19:0] rd_cy      [0:1];
    wire [11:0] rd_line    [0:1];

    wire other = !side;

    wire [3:0]  own_position = position[side];
    wire [3:0]  other_position = position[other];
    wire [15:0] own_pending = pending[side];
    wire [15:0] other_pending = pending[other];

    wire [1:0]  own_state = rd_state[side];
    wire [1:0]  own_count = rd_count[side];
    wire [3:0]  own_partner = rd_partner[side];
    wire [19:0] own_cx = rd_cx[side];
    wire [19:0] own_cy = rd_cy[side];
    wire [11:0] own_line = rd_line[side];

    wire [1:0]  other_state = rd_state[other];
    wire [1:0]  other_count = rd_count[other];
    wire [3:0]  other_partner = rd_partner[other];
    wire [19:0] other_cx = rd_cx[other];
    wire [19:0] other_cy = rd_cy[other];
    wire [11:0] other_line = rd_line[other];

    // Find the first slot of a mask in ring order from a start slot
    function [4:0] ring_first;
        input [15:0] mask;
        input [3:0]  start;
        integer      k;
        reg [3:0]    index;
        begin
            ring_first = 5'd0;
            for (k = 15; k >= 0; k = k - 1) begin
                index = start + k[3:0];
                if (mask[index])
                    ring_first = {1'b1, index};
            end
        end
    endfunction

    wire [4:0] own_first = ring_first(to_visit, own_position);
    wire [4:0] other_first = ring_first(to_visit, other_position);

    // Retire condition of the visited entry
    wire [12:0] line_limit = {1'b0, own_line} + {5'd0, pair_lines};
    wire        retiring = all_q || line_limit <= {1'b0, retire_line};

    // Decide the visited entry
    wire linked = e_count == 2'd1 && p_partner == e_slot && p_state != FREE;
    wire make_pair = !forced && linked && p_state == HELD;
    wire make_held = !forced && linked && p_state == PENDING && p_count == 2'd1;
    wire clean_partner = e_count != 2'd0 && p_state == HELD && p_partner == e_slot;

    // Compare the new entry with a candidate
    // Both orders of each difference are formed at once, which keeps the
    // absolute values off the subtract chain.
    wire [20:0] dx_new = {1'b0, insert_cx} - {1'b0, p_cx};
    wire [20:0] dx_old = {1'b0, p_cx} - {1'b0, insert_cx};
    wire [20:0] dx = side ? dx_old : dx_new;
    wire [19:0] dy_abs = (insert_cy >= p_cy) ? insert_cy - p_cy : p_cy - insert_cy;
    wire [11:0] dl_abs = (new_line >= p_line) ? new_line - p_line : p_line - new_line;

    wire candidate = !s3_dx[20] && s3_dx[19:0] >= disp_min && s3_dx[19:0] <= disp_max &&
                     s3_dy <= row_band && s3_dl <= {4'd0, pair_lines};
    wire match = s3_valid && candidate;

    wire scan_empty = to_visit == 16'd0 && !s1_valid && !s2_valid && !s3_valid;

    // Step through insertions and retire points
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            side <= 1'b0;
            forced <= 1'b0;
            all_q <= 1'b0;
            to_visit <= 16'd0;
            insert_done_q <= 1'b0;
            retire_done_q <= 1'b0;
            reject_q <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            insert_done_q <= 1'b0;
            retire_done_q <= 1'b0;
            reject_q <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            case (state)
                IDLE: begin
                    if (insert_start) begin
                        side <= insert_camera;
                        forced <= 1'b0;
                        state <= INS_CHECK;
                    end else if (retire_start) begin
                        side <= 1'b0;
                        all_q <= retire_all;
                        state <= RET_INIT;
                    end
                end

                // Push out the entry at the write position of a full window
                INS_CHECK: begin
                    if (own_state != FREE) begin
                        forced <= 1'b1;
                        state <= PARTNER;
                    end else begin
                        state <= INS_INIT;
                    end
                end
                INS_INIT: begin
                    forced <= 1'b0;
                    to_visit <= other_pending;
                    state <= INS_SCAN;
                end
                INS_SCAN: begin
                    if (other_first[4]) begin
                        s1_valid <= 1'b1;
                        to_visit[other_first[3:0]] <= 1'b0;
                    end
                    if (scan_empty)
                        state <= INS_WRITE;
                end
                INS_WRITE: begin
                    insert_done_q <= 1'b1;
                    state <= IDLE;
                end

                // Visit pending entries oldest first, left window then right
                RET_INIT: begin
                    to_visit <= own_pending;
                    state <= RET_NEXT;
                end
                RET_NEXT: begin
                    if (own_first[4]) begin
                        to_visit[own_first[3:0]] <= 1'b0;
                        state <= RET_READ;
                    end else if (!side) begin
                        side <= 1'b1;
                        state <= RET_INIT;
                    end else begin
                        retire_done_q <= 1'b1;
                        state <= IDLE;
                    end
                end
                RET_READ: begin
                    if (retiring) begin
                        state <= PARTNER;
                    end else begin
                        to_visit <= 16'd0;
                        state <= RET_NEXT;
                    end
                end
                PARTNER: begin
                    state <= DECIDE;
                end
                DECIDE: begin
                    if (make_pair) begin
                        state <= PAIR_WAIT;
                    end else if (make_held) begin
                        state <= RET_NEXT;
                    end else begin
                        reject_q <= 1'b1;
                        if (clean_partner)
                            state <= CLEAN;
                        else
                            state <= forced ? INS_INIT : RET_NEXT;
                    end
                end
                CLEAN: begin
                    reject_q <= 1'b1;
                    state <= forced ? INS_INIT : RET_NEXT;
                end
                PAIR_WAIT: begin
                    if (pair_ready)
                        state <= RET_NEXT;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Hold the visited entry, its partner and the candidate
    always @(posedge clk) begin
        if (state == RET_NEXT)
            e_slot <= own_first[3:0];
        if (state == INS_CHECK)
            e_slot <= own_position;
        if (state == INS_CHECK || state == RET_READ) begin
            e_count <= own_count;
            e_partner <= own_partner;
            e_cx <= own_cx;
            e_cy <= own_cy;
        end
        if (state == PARTNER || s1_valid) begin
            p_state <= other_state;
            p_count <= other_count;
            p_partner <= other_partner;
            p_cx <= other_cx;
            p_cy <= other_cy;
            p_line <= other_line;
        end
        if (state == INS_SCAN && other_first[4])
            s1_slot <= other_first[3:0];
        s2_slot <= s1_slot;
        s3_slot <= s2_slot;
        s3_count <= p_count;
        s3_partner <= p_partner;
        s3_dx <= dx;
        s3_dy <= dy_abs;
        s3_dl <= dl_abs;
        if (state == IDLE && insert_start)
            new_line <= insert_line;
    end

    // Count the candidates of the new entry
    always @(posedge clk) begin
        if (state == INS_INIT) begin
            n_count <= 2'd0;
            n_partner <= 4'd0;
        end else if (match) begin
            if (n_count == 2'd0)
                n_partner <= s3_slot;
            if (n_count != 2'd2)
                n_count <= n_count + 2'd1;
        end
    end

    // Drive the windows
    wire [3:0] own_read_slot = (state == INS_CHECK) ? own_position : e_slot;
    wire [3:0] other_read_slot = (state == PARTNER) ? e_partner : s1_slot;

    wire       own_set = (state == DECIDE && !make_pair) || (state == PAIR_WAIT && pair_ready);
    wire [1:0] own_value = (state == DECIDE && make_held) ? HELD : FREE;
    wire       other_set = state == CLEAN || (state == PAIR_WAIT && pair_ready);

    wire [1:0] link_count = (s3_count == 2'd2) ? 2'd2 : s3_count + 2'd1;
    wire [3:0] link_partner = (s3_count == 2'd0) ? own_position : s3_partner;

    genvar w;

    generate
        for (w = 0; w < 2; w = w + 1) begin : g_window
            wire is_own = side == w;

            eider_st_window u_window (
                .clk            (clk),
                .reset          (reset),
                .scan_en        (scan_en),
                .clear_position (frame_start),
                .position       (position[w]),
                .write          (is_own && state == INS_WRITE),
                .write_cx       (insert_cx),
                .write_cy       (insert_cy),
                .write_line     (new_line),
                .write_count    (n_count),
                .write_partner  (n_partner),
                .set_state      (is_own ? own_set : other_set),
                .state_slot     (is_own ? e_slot : e_partner),
                .state_value    (is_own ? own_value : FREE),
                .set_link       (!is_own && match),
                .link_slot      (s3_slot),
                .link_count     (link_count),
                .link_partner   (link_partner),
                .read_slot      (is_own ? own_read_slot : other_read_slot),
                .read_state     (rd_state[w]),
                .read_count     (rd_count[w]),
                .read_partner   (rd_partner[w]),
                .read_cx        (rd_cx[w]),
                .read_cy        (rd_cy[w]),
                .read_line      (rd_line[w]),
                .pending        (pending[w])
            );
        end
    endgenerate

    assign insert_done = insert_done_q;
    assign retire_done = retire_done_q;
    assign pair_valid = state == PAIR_WAIT;
    assign pair_cxl = side ? p_cx : e_cx;
    assign pair_cyl = side ? p_cy : e_cy;
    assign pair_cxr = side ? e_cx : p_cx;
    assign ev_pair_reject = reject_q;

endmodule
