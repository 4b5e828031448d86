// Front end overlap walk and line buffers

module eider_fe_walk (
    input             clk,
    input             reset,
    input             scan_en,

    input             queue_valid,
    input             queue_has_run,
    input      [11:0] queue_x0,
    input      [11:0] queue_x1,
    input      [21:0] queue_sw,
    input      [33:0] queue_swx,
    input      [45:0] queue_swxx,
    input      [2:0]  queue_mark,
    input      [11:0] queue_line,
    input             queue_long,
    output            queue_pop,

    output            run_valid,
    input             run_ready,
    output reg [2:0]  run_kind,
    output     [5:0]  run_label,
    output     [11:0] run_x0,
    output     [11:0] run_x1,
    output     [11:0] run_y,
    output     [21:0] run_sw,
    output     [33:0] run_swx,
    output     [45:0] run_swxx,
    output            run_taint,
    output     [3:0]  run_flags,

    input             lbl_valid,
    input      [5:0]  lbl_slot,
    input             lbl_has_slot,

    output reg        ev_run_drop
);

    // Code the markers of the run queue
    localparam MARK_LINE  = 3'd1;
    localparam MARK_FRAME = 3'd2;
    localparam MARK_CUT   = 3'd3;
    localparam MARK_RECUT = 3'd4;
    localparam MARK_START = 3'd5;

    // Number the steps of one queue entry
    localparam STEP_FIRST = 2'd0;
    localparam STEP_END   = 2'd1;
    localparam STEP_WAIT  = 2'd2;
    localparam STEP_START = 2'd3;

    localparam KIND_RUN   = 3'd0;
    localparam KIND_LINK  = 3'd1;
    localparam KIND_LINE  = 3'd2;
    localparam KIND_FRAME = 3'd3;
    localparam KIND_START = 3'd4;

    reg [1:0]  step;
    reg        prev_sel;
    reg [8:0]  prev_count;
    reg [8:0]  run_count;
    reg [8:0]  write_index;
    reg [8:0]  index;
    reg        entry_valid;
    reg        walk_done;
    reg        taint_overlap;
    reg        taint_valid;
    reg [11:0] taint_x0;
    reg        drop_valid;
    reg [11:0] drop_x0;
    reg        run_overflow;
    reg [11:0] line;

    // Read one line buffer and write the other
    wire [31:0] rdata_a;
    wire [31:0] rdata_b;
    wire        read_en;
    wire [7:0]  read_addr;
    wire        write_en;
    wire [31:0] write_data;

    wire [31:0] prev_entry = prev_sel ? rdata_b : rdata_a;

    eider_sram_256x32 u_buffer_a (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (prev_sel ? write_en : read_en),
        .we    (prev_sel),
        .addr  (prev_sel ? write_index[7:0] : read_addr),
        .wdata (write_data),
        .rdata (rdata_a)
    );

    eider_sram_256x32 u_buffer_b (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (prev_sel ? read_en : write_en),
        .we    (~prev_sel),
        .addr  (prev_sel ? read_addr : write_index[7:0]),
        .wdata (write_data),
        .rdata (rdata_b)
    );

    wire [11:0] entry_x0       = prev_entry[11:0];
    wire [11:0] entry_x1       = prev_entry[23:12];
    wire [5:0]  entry_label    = prev_entry[29:24];
    wire        entry_has_slot = prev_entry[30];

    // Decode the head entry
    wire end_mark   = (queue_mark == MARK_LINE) | (queue_mark == MARK_FRAME) |
                      (queue_mark == MARK_CUT) | (queue_mark == MARK_RECUT);
    wire frame_mark = (queue_mark != MARK_LINE);
    wire start_mark = (queue_mark == MARK_START) | (queue_mark == MARK_RECUT);

    wire in_run   = queue_valid & (step == STEP_FIRST) & queue_has_run;
    wire in_end   = queue_valid & end_mark &
                    (((step == STEP_FIRST) & ~queue_has_run) | (step == STEP_END));
    wire in_wait  = queue_valid & (step == STEP_WAIT);
    wire in_start = queue_valid & start_mark &
                    ((step == STEP_START) |
                     ((step == STEP_FIRST) & ~queue_has_run & (queue_mark == MARK_START)));

    // Compare the run with the previous line's entry
    wire [12:0] run_x0_wide   = {1'b0, queue_x0};
    wire [12:0] run_x1_next   = {1'b0, queue_x1} + 13'd1;
    wire [12:0] entry_x1_next = {1'b0, entry_x1} + 13'd1;

    wire at_end        = (index == prev_count);
    wire entry_left    = entry_x1_next < run_x0_wide;
    wire entry_right   = {1'b0, entry_x0} > run_x1_next;
    wire entry_reaches = entry_x1_next > run_x1_next;

    wire run_stop  = walk_done | at_end | (entry_valid & entry_right);
    wire examine   = in_run & ~run_stop & entry_valid;
    wire fetch     = in_run & ~run_stop & ~entry_valid;
    wire skip      = examine & entry_left;
    wire overlap   = examine & ~entry_left;

    // Send LINK beats from a register, so that the labeler's label lookup
    // does not start from the line buffer's output
    reg       link_valid;
    reg [5:0] link_label;

    // Count the labels still to be written
    reg [1:0] outstanding;
    reg       pend_slot;
    reg [24:0] pend0;
    reg [24:0] pend1;

    wire run_beat = in_run & run_stop & ~outstanding[1] & ~link_valid;

    assign run_valid = link_valid | run_beat | in_end | in_start;

    wire handshake  = run_valid & run_ready;
    wire link_taken = handshake & link_valid;
    wire run_taken  = handshake & run_beat;
    wire end_taken  = handshake & ~link_valid & in_end;
    wire link_load  = overlap & entry_has_slot & (~link_valid | link_taken);

    wire overlap_done = link_load | (overlap & ~entry_has_slot);
    wire advance      = skip | (overlap_done & ~entry_reaches);

    always @(posedge clk) begin
        if (reset)
            link_valid <= 1'b0;
        else if (link_load)
            link_valid <= 1'b1;
        else if (link_taken)
            link_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (link_load)
            link_label <= entry_label;
    end

    assign read_en   = fetch | advance;
    assign read_addr = fetch ? index[7:0] : index[7:0] + 8'd1;

    // Form the beat fields
    wire stored = ~run_count[8];
    wire column_taint = taint_valid & ({1'b0, queue_x1} + 13'd1 >= {1'b0, taint_x0});

    always @(*) begin
        if (link_valid)
            run_kind = KIND_LINK;
        else if (in_run)
            run_kind = KIND_RUN;
        else if (in_end)
            run_kind = (queue_mark == MARK_LINE) ? KIND_LINE : KIND_FRAME;
        else
            run_kind = KIND_START;
    end

    assign run_label = link_label;
    assign run_x0    = queue_x0;
    assign run_x1    = queue_x1;
    assign run_y     = in_end ? queue_line : line;
    assign run_sw    = queue_sw;
    assign run_swx   = queue_swx;
    assign run_swxx  = queue_swxx;
    assign run_taint = taint_overlap | column_taint | ~stored;
    assign run_flags = {1'b0, run_overflow, queue_long,
                        (queue_mark == MARK_CUT) | (queue_mark == MARK_RECUT)};

    // Step through the entry
    wire labels_done = (outstanding == 2'd0);
    wire wait_done   = in_wait & labels_done;
    wire start_taken = handshake & ~link_valid & in_start;

    assign queue_pop = (run_taken & ~end_mark & ~start_mark) |
                       (wait_done & (queue_mark != MARK_RECUT)) |
                       start_taken;

    always @(posedge clk) begin
        if (reset) begin
            step <= STEP_FIRST;
        end else if (queue_pop) begin
            step <= STEP_FIRST;
        end else if (run_taken) begin
            step <= end_mark ? STEP_END : STEP_START;
        end else if (end_taken) begin
            step <= STEP_WAIT;
        end else if (wait_done) begin
            step <= STEP_START;
        end
    end

    // Advance the walk
    always @(posedge clk) begin
        if (reset) begin
            index         <= 9'd0;
            entry_valid   <= 1'b0;
            walk_done     <= 1'b0;
            taint_overlap <= 1'b0;
        end else begin
            if (fetch)
                entry_valid <= 1'b1;
            if (advance)
                index <= index + 9'd1;
            if (overlap_done && entry_reaches)
                walk_done <= 1'b1;
            if (overlap & ~entry_has_slot)
                taint_overlap <= 1'b1;
            if (run_taken) begin
                walk_done     <= 1'b0;
                taint_overlap <= 1'b0;
            end
            if (wait_done) begin
                index       <= 9'd0;
                entry_valid <= 1'b0;
            end
        end
    end

    // Swap the line state at a line end and clear it at a frame end
    always @(posedge clk) begin
        if (reset) begin
            prev_sel     <= 1'b0;
            prev_count   <= 9'd0;
            run_count    <= 9'd0;
            taint_valid  <= 1'b0;
            drop_valid   <= 1'b0;
            run_overflow <= 1'b0;
            line         <= 12'd0;
        end else begin
            if (run_taken) begin
                if (stored) begin
                    run_count <= run_count + 9'd1;
                end else begin
                    run_overflow <= 1'b1;
                    if (!drop_valid) begin
                        drop_valid <= 1'b1;
                        drop_x0    <= queue_x0;
                    end
                end
            end
            if (wait_done) begin
                run_count  <= 9'd0;
                drop_valid <= 1'b0;
                if (frame_mark) begin
                    prev_count   <= 9'd0;
                    taint_valid  <= 1'b0;
                    run_overflow <= 1'b0;
                    line         <= 12'd0;
                end else begin
                    prev_sel    <= ~prev_sel;
                    prev_count  <= write_index;
                    taint_valid <= drop_valid;
                    taint_x0    <= drop_x0;
                    line        <= line + 12'd1;
                end
            end
        end
    end

    // Write each returned label into the current line
    wire [24:0] pend_head = pend_slot ? pend1 : pend0;
    reg         pend_write;

    assign write_en   = lbl_valid & pend_head[24];
    assign write_data = {1'b0, lbl_has_slot, lbl_slot, pend_head[23:12],
                         pend_head[11:0]};

    always @(posedge clk) begin
        if (run_taken) begin
            if (pend_write)
                pend1 <= {stored, queue_x1, queue_x0};
            else
                pend0 <= {stored, queue_x1, queue_x0};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            outstanding <= 2'd0;
            pend_write  <= 1'b0;
            pend_slot   <= 1'b0;
            write_index <= 9'd0;
        end else begin
            outstanding <= outstanding + {1'b0, run_taken} - {1'b0, lbl_valid};
            if (run_taken)
                pend_write <= ~pend_write;
            if (lbl_valid)
                pend_slot <= ~pend_slot;
            if (write_en)
                write_index <= write_index + 9'd1;
            if (wait_done)
                write_index <= 9'd0;
        end
    end

    // Pulse the event
    always @(posedge clk) begin
        if (reset)
            ev_run_drop <= 1'b0;
        else
            ev_run_drop <= run_taken & ~stored;
    end

endmodule
