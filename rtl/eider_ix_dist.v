// Squared distance unit

module eider_ix_dist (
    input             clk,
    input      [59:0] p,
    input      [59:0] q,
    output     [41:0] square
);

    // Register the absolute differences, which fit 20 bits
    reg [19:0] magnitude [0:2];
    reg [19:0] next_magnitude [0:2];
    reg [41:0] square_q;
    reg signed [20:0] difference;
    integer axis;

    always @(*) begin
        for (axis = 0; axis < 3; axis = axis + 1) begin
            difference = $signed({p[axis*20 + 19], p[axis*20 +: 20]})
                       - $signed({q[axis*20 + 19], q[axis*20 +: 20]});
            next_magnitude[axis] = difference[20] ? -difference[19:0] : difference[19:0];
        end
    end

    always @(posedge clk) begin
        for (axis = 0; axis < 3; axis = axis + 1)
            magnitude[axis] <= next_magnitude[axis];
    end

    // Sum the three squares in one cycle
    always @(posedge clk) begin
        square_q <= magnitude[0] * magnitude[0]
                  + magnitude[1] * magnitude[1]
                  + magnitude[2] * magnitude[2];
    end

    assign square = square_q;

endmodule
