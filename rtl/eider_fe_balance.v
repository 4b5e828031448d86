// Frame count balance of the two cameras

module eider_fe_balance (
    input  clk,
    input  reset,
    input  isp_cut,

    input  start_left,
    input  active_left,
    input  start_right,
    input  active_right,

    output cut_hold,
    output phantom_left,
    output phantom_right
);

    // Count the left frame starts ahead of the right ones
    reg [3:0] lead;
    reg       pending;

    always @(posedge clk) begin
        if (reset)
            lead <= 4'd0;
        else
            lead <= lead + {3'd0, start_left} - {3'd0, start_right};
    end

    // Hold both cameras from the cut until their counts agree and both are closed
    wire settled = (lead == 4'd0) & ~active_left & ~active_right;

    always @(posedge clk) begin
        if (reset)
            pending <= 1'b0;
        else
            pending <= isp_cut | (pending & ~settled);
    end

    assign cut_hold = isp_cut | pending;

    // Give the camera that is behind an empty frame
    assign phantom_left  = pending & lead[3];
    assign phantom_right = pending & (lead != 4'd0) & ~lead[3];

endmodule
