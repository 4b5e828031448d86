// Front end run encoder and run queue

module eider_fe_runs (
    input             clk,
    input             reset,
    input             scan_en,

    input             event_valid,
    input             event_pixel,
    input      [9:0]  event_weight,
    input      [11:0] event_x,
    input      [1:0]  event_head,
    input      [1:0]  event_tail,
    input      [11:0] event_line,
    input             event_long,
    output            advance,

    output            queue_valid,
    output            queue_has_run,
    output     [11:0] queue_x0,
    output     [11:0] queue_x1,
    output     [21:0] queue_sw,
    output     [33:0] queue_swx,
    output     [45:0] queue_swxx,
    output     [2:0]  queue_mark,
    output     [11:0] queue_line,
    output            queue_long,
    input             queue_pop
);

    // Code the markers of the run queue
    localparam MARK_NONE   = 3'd0;
    localparam MARK_LINE   = 3'd1;
    localparam MARK_FRAME  = 3'd2;
    localparam MARK_CUT    = 3'd3;
    localparam MARK_RECUT  = 3'd4;
    localparam MARK_START  = 3'd5;

    // Stop the pipeline clock while the queue is full
    wire pipe_gclk;

    eider_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (scan_en),
        .gclk        (pipe_gclk)
    );

    // Form w * x
    reg        s1_valid;
    reg        s1_pixel;
    reg [9:0]  s1_weight;
    reg [11:0] s1_x;
    reg [21:0] s1_wx;
    reg [1:0]  s1_head;
    reg [1:0]  s1_tail;
    reg [11:0] s1_line;
    reg        s1_long;

    always @(posedge pipe_gclk) begin
        s1_pixel  <= event_pixel;
        s1_weight <= event_weight;
        s1_x      <= event_x;
        s1_wx     <= event_weight * event_x;
        s1_head   <= event_head;
        s1_tail   <= event_tail;
        s1_line   <= event_line;
        s1_long   <= event_long;
    end

    // Form (w * x) * x in two halves of x, which the accumulator adds
    reg        s2_valid;
    reg        s2_pixel;
    reg [9:0]  s2_weight;
    reg [11:0] s2_x;
    reg [21:0] s2_wx;
    reg [27:0] s2_wxx_low;
    reg [27:0] s2_wxx_high;
    reg [1:0]  s2_head;
    reg [1:0]  s2_tail;
    reg [11:0] s2_line;
    reg        s2_long;

    always @(posedge pipe_gclk) begin
        s2_pixel  <= s1_pixel;
        s2_weight <= s1_weight;
        s2_x      <= s1_x;
        s2_wx     <= s1_wx;
        s2_wxx_low  <= s1_wx * s1_x[5:0];
        s2_wxx_high <= s1_wx * s1_x[11:6];
        s2_head   <= s1_head;
        s2_tail   <= s1_tail;
        s2_line   <= s1_line;
        s2_long   <= s1_long;
    end

    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= event_valid;
            s2_valid <= s1_valid;
        end
    end

    // Accumulate the run
    reg        run_open;
    reg [11:0] run_x0;
    reg [11:0] run_x1;
    reg [21:0] run_sw;
    reg [33:0] run_swx;
    reg [45:0] run_swxx;

    wire head_close = s2_head[1];
    wire continues  = run_open & ~head_close;
    wire lit        = s2_pixel & (s2_weight != 10'd0);
    wire tail       = (s2_tail != 2'd0);

    wire [21:0] sum_sw   = (continues ? run_sw : 22'd0) + {12'd0, s2_weight};
    wire [33:0] sum_swx  = (continues ? run_swx : 34'd0) + {12'd0, s2_wx};
    wire [45:0] sum_swxx = (continues ? run_swxx : 46'd0) + {18'd0, s2_wxx_low} +
                           {12'd0, s2_wxx_high, 6'd0};
    wire [11:0] sum_x0   = continues ? run_x0 : s2_x;

    // End a run at a head marker, a dark pixel or a tail
    wire ends_before = (head_close & run_open) | (continues & s2_pixel & ~lit);
    wire ends_here   = tail & lit;
    wire push        = s2_valid & ((s2_head != 2'd0) | tail | ends_before);

    reg [2:0] push_mark;

    always @(*) begin
        case ({s2_head, s2_tail})
            {2'd1, 2'd0}: push_mark = MARK_START;
            {2'd2, 2'd0}: push_mark = MARK_CUT;
            {2'd3, 2'd0}: push_mark = MARK_RECUT;
            {2'd0, 2'd1}: push_mark = MARK_LINE;
            {2'd0, 2'd2}: push_mark = MARK_FRAME;
            default:      push_mark = MARK_NONE;
        endcase
    end

    wire        push_has_run = ends_before | ends_here;
    wire [11:0] push_x0      = ends_here ? sum_x0 : run_x0;
    wire [11:0] push_x1      = ends_here ? s2_x : run_x1;
    wire [21:0] push_sw      = ends_here ? sum_sw : run_sw;
    wire [33:0] push_swx     = ends_here ? sum_swx : run_swx;
    wire [45:0] push_swxx    = ends_here ? sum_swxx : run_swxx;

    always @(posedge clk) begin
        if (reset) begin
            run_open <= 1'b0;
        end else if (advance && s2_valid) begin
            run_open <= lit & ~tail;
        end
    end

    always @(posedge pipe_gclk) begin
        if (s2_valid && lit) begin
            run_x0   <= sum_x0;
            run_x1   <= s2_x;
            run_sw   <= sum_sw;
            run_swx  <= sum_swx;
            run_swxx <= sum_swxx;
        end
    end

    // Queue two entries
    localparam ENTRY_BITS = 1 + 12 + 12 + 22 + 34 + 46 + 3 + 12 + 1;

    wire [ENTRY_BITS-1:0] push_entry = {push_has_run, push_x0, push_x1,
                                        push_sw, push_swx, push_swxx,
                                        push_mark, s2_line, s2_long};

    reg [1:0] queue_count;
    reg       write_slot;
    reg       read_slot;

    wire queue_full = queue_count[1];
    wire write      = push & advance;

    assign advance = ~(queue_full & push);

    reg [ENTRY_BITS-1:0] entry0;
    reg [ENTRY_BITS-1:0] entry1;

    wire entry0_gclk;
    wire entry1_gclk;

    eider_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      ((write & ~write_slot) | reset),
        .test_enable (scan_en),
        .gclk        (entry0_gclk)
    );

    eider_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      ((write & write_slot) | reset),
        .test_enable (scan_en),
        .gclk        (entry1_gclk)
    );

    always @(posedge entry0_gclk) begin
        entry0 <= push_entry;
    end

    always @(posedge entry1_gclk) begin
        entry1 <= push_entry;
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            write_slot  <= 1'b0;
            read_slot   <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, write} - {1'b0, queue_pop};
            if (write)
                write_slot <= ~write_slot;
            if (queue_pop)
                read_slot <= ~read_slot;
        end
    end

    wire [ENTRY_BITS-1:0] head = read_slot ? entry1 : entry0;

    assign queue_valid = (queue_count != 2'd0);

    assign {queue_has_run, queue_x0, queue_x1, queue_sw, queue_swx,
            queue_swxx, queue_mark, queue_line, queue_long} = head;

endmodule
