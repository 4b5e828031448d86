// Front end pixel unpack and frame control

module eider_fe_unpack (
    input             clk,
    input             reset,
    input             cut_hold,
    input             phantom,
    output            frame_start,
    output            frame_active,

    input             head_valid,
    input      [42:0] head_entry,
    output            head_pop,

    input      [11:0] frame_height,
    input             advance,

    output reg        event_valid,
    output reg        event_pixel,
    output reg [9:0]  event_weight,
    output reg [11:0] event_x,
    output reg [1:0]  event_head,
    output reg [1:0]  event_tail,
    output reg [11:0] event_line,
    output reg        event_long,

    output reg        ev_short,
    output reg        ev_long
);

    // Code the markers
    localparam HEAD_NONE  = 2'd0;
    localparam HEAD_START = 2'd1;
    localparam HEAD_CUT   = 2'd2;
    localparam HEAD_RECUT = 2'd3;

    localparam TAIL_NONE  = 2'd0;
    localparam TAIL_LINE  = 2'd1;
    localparam TAIL_FRAME = 2'd2;

    // Name the frame states
    localparam IDLE   = 2'd0;
    localparam ACTIVE = 2'd1;
    localparam AFTER  = 2'd2;
    localparam LONG   = 2'd3;

    reg [1:0]  state;
    reg [1:0]  pixel;
    reg [9:0]  beat;
    reg        beyond;
    reg [11:0] line;
    reg [11:0] height;
    reg        line_started;
    reg        long_pending;

    // Classify the head entry
    wire in_frame   = (state == ACTIVE);

    // Close the frame as short while the crossing is held after a cut
    wire force_cut  = cut_hold & in_frame;

    // Stand in an empty start of frame for one lost at the cut
    // A dark start-of-frame entry opens the frame, and force_cut then closes
    // it after its first pixel, so the other camera's cut frame has a partner.
    wire synthetic  = phantom & ~in_frame;

    wire [42:0] entry = synthetic ? {3'b010, 40'd0} : head_entry;

    wire entry_cut  = entry[42];
    wire entry_user = entry[41];
    wire entry_last = entry[40];

    wire take       = (synthetic | (head_valid & ~cut_hold) | force_cut) & advance;
    wire is_cut     = entry_cut | force_cut;
    wire is_start   = ~is_cut & entry_user & (pixel == 2'd0);
    wire is_pixel   = ~is_cut & (in_frame | is_start);
    wire drop_beat  = ~is_cut & ~is_pixel;
    wire last_pixel = (pixel == 2'd3);
    wire line_end   = is_pixel & last_pixel & entry_last;

    wire [11:0] start_height  = (frame_height == 12'd0) ? 12'd1 : frame_height;
    wire [11:0] current_line  = is_start ? 12'd0 : line;
    wire [11:0] active_height = is_start ? start_height : height;
    wire        frame_done    = (current_line == active_height - 12'd1);
    wire [11:0] cut_lines     = line + {11'd0, line_started};

    reg [9:0] weight;

    always @(*) begin
        case (pixel)
            2'd0:    weight = entry[9:0];
            2'd1:    weight = entry[19:10];
            2'd2:    weight = entry[29:20];
            default: weight = entry[39:30];
        endcase
    end

    assign head_pop = take & ~force_cut & ~synthetic & (is_cut | drop_beat | last_pixel);

    assign frame_start  = take & is_start;
    assign frame_active = in_frame;

    // Follow the frame
    always @(posedge clk) begin
        if (reset) begin
            state        <= IDLE;
            pixel        <= 2'd0;
            beat         <= 10'd0;
            beyond       <= 1'b0;
            line         <= 12'd0;
            height       <= 12'd1;
            line_started <= 1'b0;
            long_pending <= 1'b0;
        end else if (take) begin
            if (is_cut) begin
                state <= IDLE;
                pixel <= 2'd0;
                if (in_frame)
                    long_pending <= 1'b0;
            end else if (drop_beat) begin
                if (state == AFTER) begin
                    state        <= LONG;
                    long_pending <= 1'b1;
                end
            end else begin
                pixel <= pixel + 2'd1;
                if (is_start) begin
                    state  <= ACTIVE;
                    height <= start_height;
                    if (in_frame)
                        long_pending <= 1'b0;
                end
                if (line_end) begin
                    beat         <= 10'd0;
                    beyond       <= 1'b0;
                    line         <= current_line + 12'd1;
                    line_started <= 1'b0;
                    if (frame_done) begin
                        state        <= AFTER;
                        long_pending <= 1'b0;
                    end
                end else begin
                    line         <= current_line;
                    line_started <= 1'b1;
                    if (is_start) begin
                        beat   <= 10'd0;
                        beyond <= 1'b0;
                    end
                    if (last_pixel) begin
                        beat <= beat + 10'd1;
                        if (beat == 10'd1023)
                            beyond <= 1'b1;
                    end
                end
            end
        end
    end

    // Register the pixel event
    always @(posedge clk) begin
        if (reset) begin
            event_valid <= 1'b0;
        end else if (advance) begin
            event_valid <= take & (is_pixel | (is_cut & in_frame));
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            event_pixel  <= is_pixel;
            event_weight <= (is_start ? 1'b0 : beyond) ? 10'd0 : weight;
            event_x      <= {(is_start ? 10'd0 : beat), pixel};
            event_long   <= long_pending;
            if (is_cut)
                event_head <= HEAD_CUT;
            else if (is_start)
                event_head <= in_frame ? HEAD_RECUT : HEAD_START;
            else
                event_head <= HEAD_NONE;
            if (line_end)
                event_tail <= frame_done ? TAIL_FRAME : TAIL_LINE;
            else
                event_tail <= TAIL_NONE;
            if (is_cut | (is_start & in_frame))
                event_line <= cut_lines;
            else if (line_end & frame_done)
                event_line <= active_height;
            else
                event_line <= current_line;
        end
    end

    // Pulse the events
    always @(posedge clk) begin
        if (reset) begin
            ev_short <= 1'b0;
            ev_long  <= 1'b0;
        end else begin
            ev_short <= take & (is_cut | is_start) & in_frame;
            ev_long  <= take & drop_beat & (state == AFTER);
        end
    end

endmodule
