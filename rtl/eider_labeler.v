// Labeler

module eider_labeler (
    input          clk,
    input          reset,
    input          scan_en,

    input          run_valid,
    output         run_ready,
    input  [2:0]   run_kind,
    input  [5:0]   run_label,
    input  [11:0]  run_x0,
    input  [11:0]  run_x1,
    input  [11:0]  run_y,
    input  [21:0]  run_sw,
    input  [33:0]  run_swx,
    input  [45:0]  run_swxx,
    input          run_taint,
    input  [3:0]   run_flags,

    output reg     lbl_valid,
    output reg [5:0] lbl_slot,
    output reg     lbl_has_slot,

    output         blob_valid,
    input          blob_ready,
    output [1:0]   blob_kind,
    output [11:0]  blob_line,
    output [3:0]   blob_flags,
    output [23:0]  blob_m00,
    output [35:0]  blob_m10,
    output [35:0]  blob_m01,
    output [47:0]  blob_m20,
    output [47:0]  blob_m11,
    output [47:0]  blob_m02,

    output         ev_blob,
    output         ev_taint,
    output reg     ev_slot_drop
);

    localparam KIND_RUN   = 3'd0;
    localparam KIND_LINK  = 3'd1;
    localparam KIND_LINE  = 3'd2;
    localparam KIND_FRAME = 3'd3;
    localparam KIND_START = 3'd4;

    // Register each beat with its label already resolved
    reg        in_valid;
    reg [2:0]  in_kind;
    reg [5:0]  in_root;
    reg [11:0] in_y;
    reg [21:0] in_sw;
    reg [33:0] in_swx;
    reg [45:0] in_swxx;
    reg        in_taint;
    reg [2:0]  in_flags;

    wire accept = run_valid & run_ready;
    wire [5:0] resolved;

    wire in_gclk;

    eider_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (accept | reset),
        .test_enable (scan_en),
        .gclk        (in_gclk)
    );

    always @(posedge in_gclk) begin
        in_kind  <= run_kind;
        in_root  <= resolved;
        in_y     <= run_y;
        in_sw    <= run_sw;
        in_swx   <= run_swx;
        in_swxx  <= run_swxx;
        in_taint <= run_taint;
        in_flags <= run_flags[2:0];
    end

    // Keep the slot states
    reg [63:0] open;
    reg [63:0] touched;
    reg [63:0] hold_high;
    reg [63:0] hold_low;
    reg        root_valid;
    reg [5:0]  root;
    reg        slot_overflow;
    reg        frame_closing;

    wire [63:0] free = ~open & ~hold_high & ~hold_low;

    reg [5:0] free_slot;
    integer   n;

    always @(*) begin
        free_slot = 6'd0;
        for (n = 63; n >= 0; n = n - 1) begin
            if (free[n])
                free_slot = n[5:0];
        end
    end

    wire free_any = (free != 64'd0);

    // Decide which beat fires
    reg       second;
    reg [1:0] merge_wait;
    wire      room;
    wire      frame_sent;

    wire is_run    = in_valid & (in_kind == KIND_RUN);
    wire is_link   = in_valid & (in_kind == KIND_LINK);
    wire is_marker = in_valid & (in_kind >= KIND_LINE);
    wire needs_merge = root_valid & (in_root != root);

    wire run_fire    = is_run & ~second;
    wire link_fire   = is_link & (~needs_merge | (merge_wait == 2'd0));
    wire merge_fire  = link_fire & needs_merge;
    wire marker_fire = is_marker & room & ~frame_closing;
    wire line_fire   = marker_fire & (in_kind == KIND_LINE);
    wire frame_fire  = marker_fire & (in_kind == KIND_FRAME);
    wire start_fire  = marker_fire & (in_kind == KIND_START);

    wire consume = link_fire | second | marker_fire;

    assign run_ready = ~in_valid | consume;

    // Choose the run's slot
    wire [5:0] chosen_slot = root_valid ? root : free_slot;
    wire       chosen_has  = root_valid | free_any;
    wire       chosen_new  = ~root_valid & free_any;

    reg [5:0] run_slot;
    reg       run_has;
    reg       run_fresh;

    always @(posedge clk) begin
        if (run_fire) begin
            run_slot  <= chosen_slot;
            run_has   <= chosen_has;
            run_fresh <= ~root_valid;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            in_valid   <= 1'b0;
            second     <= 1'b0;
            merge_wait <= 2'd0;
        end else begin
            if (accept)
                in_valid <= 1'b1;
            else if (consume)
                in_valid <= 1'b0;
            second <= run_fire;
            if (run_fire)
                merge_wait <= 2'd3;
            else if (merge_fire)
                merge_wait <= 2'd2;
            else if (merge_wait != 2'd0)
                merge_wait <= merge_wait - 2'd1;
        end
    end

    // Return the label
    always @(posedge clk) begin
        if (reset) begin
            lbl_valid    <= 1'b0;
            ev_slot_drop <= 1'b0;
        end else begin
            lbl_valid    <= run_fire;
            ev_slot_drop <= run_fire & ~chosen_has;
        end
    end

    always @(posedge clk) begin
        if (run_fire) begin
            lbl_slot     <= chosen_has ? chosen_slot : 6'd0;
            lbl_has_slot <= chosen_has;
        end
    end

    // Update the slots on runs, merges and line ends
    wire [63:0] closing = open & ~touched;

    always @(posedge clk) begin
        if (reset || frame_sent) begin
            open          <= 64'd0;
            touched       <= 64'd0;
            hold_high     <= 64'd0;
            hold_low      <= 64'd0;
            root_valid    <= 1'b0;
            slot_overflow <= 1'b0;
            frame_closing <= 1'b0;
        end else begin
            if (run_fire) begin
                root_valid <= 1'b0;
                if (chosen_has)
                    touched[chosen_slot] <= 1'b1;
                if (chosen_new)
                    open[chosen_slot] <= 1'b1;
                if (!chosen_has)
                    slot_overflow <= 1'b1;
            end
            if (link_fire && !root_valid) begin
                root_valid <= 1'b1;
                root       <= in_root;
            end
            if (merge_fire) begin
                open[in_root]      <= 1'b0;
                hold_high[in_root] <= 1'b1;
                hold_low[in_root]  <= 1'b0;
            end
            if (line_fire) begin
                open      <= open & touched;
                touched   <= 64'd0;
                hold_high <= closing;
                hold_low  <= hold_high & ~hold_low & ~closing;
            end
            if (frame_fire)
                frame_closing <= 1'b1;
        end
    end

    // Resolve the labels
    eider_lab_alias u_alias (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .lookup_label (run_label),
        .lookup_slot  (resolved),
        .merge        (merge_fire),
        .merge_source (in_root),
        .merge_target (root),
        .open         (run_fire & chosen_new),
        .open_slot    (free_slot)
    );

    // Update the moments
    wire         send_read;
    wire [5:0]   send_slot;
    wire         send_granted;
    wire [255:0] word;

    eider_lab_moments u_moments (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .run_first    (run_fire),
        .run_second   (second),
        .run_update   (run_has),
        .run_fresh    (run_fresh),
        .run_slot     (run_slot),
        .run_y        (in_y),
        .run_sw       (in_sw),
        .run_swx      (in_swx),
        .run_swxx     (in_swxx),
        .run_taint    (in_taint),
        .square_clear (start_fire),
        .square_step  (line_fire),
        .merge        (merge_fire),
        .merge_source (in_root),
        .merge_target (root),
        .send_read    (send_read),
        .send_slot    (send_slot),
        .send_granted (send_granted),
        .word         (word)
    );

    // Queue and send the blobs
    reg [1:0]  push_kind;
    reg [63:0] push_mask;

    always @(*) begin
        case (in_kind)
            KIND_LINE: begin
                push_kind = 2'd1;
                push_mask = closing;
            end
            KIND_FRAME: begin
                push_kind = 2'd2;
                push_mask = open;
            end
            default: begin
                push_kind = 2'd3;
                push_mask = 64'd0;
            end
        endcase
    end

    eider_lab_sender u_sender (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .push         (marker_fire),
        .push_kind    (push_kind),
        .push_line    (in_y),
        .push_flags   ({slot_overflow, in_flags[2:0]}),
        .push_mask    (push_mask),
        .room         (room),
        .send_read    (send_read),
        .send_slot    (send_slot),
        .send_granted (send_granted),
        .word         (word),
        .blob_valid   (blob_valid),
        .blob_ready   (blob_ready),
        .blob_kind    (blob_kind),
        .blob_line    (blob_line),
        .blob_flags   (blob_flags),
        .blob_m00     (blob_m00),
        .blob_m10     (blob_m10),
        .blob_m01     (blob_m01),
        .blob_m20     (blob_m20),
        .blob_m11     (blob_m11),
        .blob_m02     (blob_m02),
        .frame_sent   (frame_sent),
        .ev_blob      (ev_blob),
        .ev_taint     (ev_taint)
    );

endmodule
