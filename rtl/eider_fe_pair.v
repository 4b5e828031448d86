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
    output lone_left,

    input  sof_right,
    input  line_right,
    input  enable_right,
    output admit_right,
    output lone_right
);

    reg       open;
    reg       open_right;
    reg       open_admit;
    reg [4:0] lines;
    reg [4:0] other_lines;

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

    // Count the line ends of both feeds from the start of frame that opened the pair
    // The other feed's count closes a pair whose first feed is stalled,
    // because its core side waits for a frame that the other feed dropped.
    wire opener_line = open_right ? line_right : line_left;
    wire other_line  = open_right ? line_left : line_right;
    wire window_end  = (opener_line & (lines == WINDOW_LINES - 1)) |
                       (other_line & (other_lines == WINDOW_LINES - 1));

    // Close a pair that the other feed did not join
    // When the first frame of that pair went to the core, the other camera
    // is given an empty frame in its place, so that each pair gives the core
    // one frame of each camera. A reset alone clears open_admit, because the
    // balance of the core side then evens out the frame counts.
    wire close_lone = open & ~join_left & ~join_right & (new_left | new_right | window_end);
    wire owed       = close_lone & open_admit & ~isp_reset & ~core_reset;

    assign lone_left  = owed & open_right;
    assign lone_right = owed & ~open_right;

    // Follow the open pair
    // Either reset alone keeps the open pair, so that the other feed's start
    // of frame is still taken as its partner, but no longer admits it,
    // because the first frame of the pair was cut or lost.
    always @(posedge clk) begin
        if (isp_reset & core_reset) begin
            open        <= 1'b0;
            open_right  <= 1'b0;
            open_admit  <= 1'b0;
            lines       <= 5'd0;
            other_lines <= 5'd0;
        end else if (isp_reset | core_reset) begin
            open_admit <= 1'b0;
        end else if (new_left & new_right) begin
            open <= 1'b0;
        end else if (new_left | new_right) begin
            open        <= 1'b1;
            open_right  <= new_right;
            open_admit  <= new_enable;
            lines       <= {4'd0, (new_right ? line_right : line_left)};
            other_lines <= {4'd0, (new_right ? line_left : line_right)};
        end else if (join_left | join_right) begin
            open <= 1'b0;
        end else if (open & (opener_line | other_line)) begin
            lines       <= lines + {4'd0, opener_line};
            other_lines <= other_lines + {4'd0, other_line};
            if (window_end)
                open <= 1'b0;
        end
    end

endmodule
