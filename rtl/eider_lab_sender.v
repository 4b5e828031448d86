// Labeler send queue and blob stream output

module eider_lab_sender (
    input              clk,
    input              reset,
    input              scan_en,

    input              push,
    input      [1:0]   push_kind,
    input      [11:0]  push_line,
    input      [3:0]   push_flags,
    input      [63:0]  push_mask,
    output             room,

    output             send_read,
    output     [5:0]   send_slot,
    input              send_granted,
    input      [255:0] word,

    output             blob_valid,
    input              blob_ready,
    output     [1:0]   blob_kind,
    output     [11:0]  blob_line,
    output     [3:0]   blob_flags,
    output     [23:0]  blob_m00,
    output     [35:0]  blob_m10,
    output     [35:0]  blob_m01,
    output     [47:0]  blob_m20,
    output     [47:0]  blob_m11,
    output     [47:0]  blob_m02,

    output reg         frame_sent,
    output reg         ev_blob,
    output reg         ev_taint
);

    localparam KIND_BLOB  = 2'd0;
    localparam KIND_FRAME = 2'd2;

    // Hold the entry being sent and the next one
    reg        head_valid;
    reg [1:0]  head_kind;
    reg [11:0] head_line;
    reg [3:0]  head_flags;
    reg [63:0] head_mask;

    reg        next_valid;
    reg [1:0]  next_kind;
    reg [11:0] next_line;
    reg [3:0]  next_flags;
    reg [63:0] next_mask;

    assign room = ~next_valid;

    // Find the lowest slot still to send
    reg [5:0] lowest;
    integer   n;

    always @(*) begin
        lowest = 6'd0;
        for (n = 63; n >= 0; n = n - 1) begin
            if (head_mask[n])
                lowest = n[5:0];
        end
    end

    // Register the output beat
    reg        out_valid;
    reg [1:0]  out_kind;
    reg [11:0] out_line;
    reg [3:0]  out_flags;
    reg [239:0] out_moments;
    reg        capture;

    wire out_free = ~out_valid | blob_ready;
    wire pending  = (head_mask != 64'd0);

    assign send_read = head_valid & pending & ~capture & out_free;
    assign send_slot = lowest;

    wire keep_blob   = capture & ~word[240];
    wire load_marker = head_valid & ~pending & ~capture & out_free;
    wire pop         = load_marker;

    // Clear the slots one cycle after the frame end beat, off the ready path
    always @(posedge clk) begin
        if (reset)
            frame_sent <= 1'b0;
        else
            frame_sent <= pop & (head_kind == KIND_FRAME);
    end

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (pop) begin
                head_valid <= next_valid | push;
                next_valid <= next_valid & push;
            end else if (push) begin
                head_valid <= 1'b1;
                next_valid <= head_valid;
            end
        end
    end

    wire push_to_next = push & ((head_valid & ~pop) | (pop & next_valid));
    wire push_to_head = push & (~head_valid | (pop & ~next_valid));

    always @(posedge clk) begin
        if (push_to_next) begin
            next_kind  <= push_kind;
            next_line  <= push_line;
            next_flags <= push_flags;
            next_mask  <= push_mask;
        end
        if (pop && next_valid) begin
            head_kind  <= next_kind;
            head_line  <= next_line;
            head_flags <= next_flags;
            head_mask  <= next_mask;
        end else if (push_to_head) begin
            head_kind  <= push_kind;
            head_line  <= push_line;
            head_flags <= push_flags;
            head_mask  <= push_mask;
        end else if (send_granted) begin
            head_mask[lowest] <= 1'b0;
        end
    end

    // Load blob beats and markers
    wire moments_gclk;

    eider_clock_gate u_moments_gate (
        .clk         (clk),
        .enable      (keep_blob | reset),
        .test_enable (scan_en),
        .gclk        (moments_gclk)
    );

    always @(posedge moments_gclk) begin
        out_moments <= word[239:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            capture   <= 1'b0;
        end else begin
            capture <= send_granted;
            if (keep_blob || load_marker)
                out_valid <= 1'b1;
            else if (blob_ready)
                out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (keep_blob) begin
            out_kind <= KIND_BLOB;
            out_line <= head_line;
        end else if (load_marker) begin
            out_kind  <= head_kind;
            out_line  <= head_line;
            out_flags <= head_flags;
        end
    end

    assign blob_valid = out_valid;
    assign blob_kind  = out_kind;
    assign blob_line  = out_line;
    assign blob_flags = out_flags;
    assign blob_m00   = out_moments[23:0];
    assign blob_m10   = out_moments[59:24];
    assign blob_m01   = out_moments[95:60];
    assign blob_m20   = out_moments[143:96];
    assign blob_m11   = out_moments[191:144];
    assign blob_m02   = out_moments[239:192];

    // Pulse the events
    always @(posedge clk) begin
        if (reset) begin
            ev_blob  <= 1'b0;
            ev_taint <= 1'b0;
        end else begin
            ev_blob  <= out_valid & blob_ready & (out_kind == KIND_BLOB);
            ev_taint <= capture & word[240];
        end
    end

endmodule
