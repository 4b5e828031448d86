// Frame pairing of the two feeds

module eider_fe_pair #(
    parameter WINDOW_LINES = 16
) (
    input  clk,
    input  isp_reset,
    input  core_reset,

    input  sof_left,
    input  line_left,
    input  enable_left,
    output admit_left,

    input  sof_right,
    input  line_right,
    input  enable_right,
    output admit_right
);

    reg       open;
    reg       open_right;
    reg       open_admit;
    reg [4:0] lines;

    // Join the open pair or start a new one
    // A start of frame joins only when the feed that opened the pair has none
    // at the same edge, so that starts of frame at one edge form one pair.
    wire join_left  = open & open_right & sof_left & ~sof_right;
    wire join_right = open & ~open_right & sof_right & ~sof_left;
    wire new_left   = sof_left & ~join_left;
    wire new_right  = sof_right & ~join_right;
    wire new_enable = new_left ? enable_left : enable_right;

    assign admit_left  = join_left ? open_admit : new_enable;
    assign admit_right = join_right ? open_admit : new_enable;

    // Count the line ends of the feed that opened the pair
    wire opener_line = open_right ? line_right : line_left;
    wire window_end  = opener_line & (lines == WINDOW_LINES - 1);

    // Follow the open pair
    // Either reset alone keeps the open pair, so that the other feed's start
    // of frame is still taken as its partner, but no longer admits it,
    // because the first frame of the pair was cut or lost. The ISP carries on
    // with both feeds across the reset, or ends that ISP frame on both and
    // starts the next one with the first feed not behind the other.
    always @(posedge clk) begin
        if (isp_reset & core_reset) begin
            open       <= 1'b0;
            open_right <= 1'b0;
            open_admit <= 1'b0;
            lines      <= 5'd0;
        end else if (isp_reset | core_reset) begin
            open_admit <= 1'b0;
        end else if (new_left & new_right) begin
            open <= 1'b0;
        end else if (new_left | new_right) begin
            open       <= 1'b1;
            open_right <= new_right;
            open_admit <= new_enable;
            lines      <= {4'd0, (new_right ? line_right : line_left)};
        end else if (join_left | join_right) begin
            open <= 1'b0;
        end else if (open & opener_line) begin
            lines <= lines + 5'd1;
            if (window_end)
                open <= 1'b0;
        end
    end

endmodule
