// Triplet side quantizer

module eider_ix_triplet (
    input         clk,
    input  [3:0]  side_shift,
    input  [41:0] square_opp,
    input  [41:0] square_b,
    input  [41:0] square_c,
    output [11:0] side_opp,
    output [11:0] side_b,
    output [11:0] side_c
);

    // Take one digit of the integer square root: {root, remainder}
    function [25:0] root_step;
        input [11:0] root;
        input [13:0] remainder;
        input [1:0]  digits;
        reg   [15:0] widened;
        reg   [15:0] trial;
        begin
            widened = {remainder, digits};
            trial   = {2'b00, root, 2'b01};
            if (widened >= trial)
                root_step = {root[10:0], 1'b1, widened[13:0] - trial[13:0]};
            else
                root_step = {root[10:0], 1'b0, widened[13:0]};
        end
    endfunction

    wire [41:0] squares [0:2];

    assign squares[0] = square_opp;
    assign squares[1] = square_b;
    assign squares[2] = square_c;

    reg [23:0] radicand2 [0:2];
    reg        saturate2 [0:2];
    reg [11:0] root3      [0:2];
    reg [13:0] remainder3 [0:2];
    reg [13:0] radicand3  [0:2];
    reg        saturate3  [0:2];
    reg [11:0] root4      [0:2];
    reg [13:0] remainder4 [0:2];
    reg [5:0]  radicand4  [0:2];
    reg        saturate4  [0:2];
    reg [11:0] side5      [0:2];

    integer side;
    integer step;
    reg [41:0] scaled   [0:2];
    reg [25:0] state3   [0:2];
    reg [25:0] state4   [0:2];
    reg [25:0] state5   [0:2];

    // Scale by the side step, then take five, four and three root digits
    always @(*) begin
        for (side = 0; side < 3; side = side + 1) begin
            scaled[side] = squares[side] >> {side_shift, 1'b0};
            state3[side] = {12'd0, 14'd0};
            for (step = 0; step < 5; step = step + 1)
                state3[side] = root_step(state3[side][25:14], state3[side][13:0],
                                         radicand2[side][23 - 2*step -: 2]);
            state4[side] = {root3[side], remainder3[side]};
            for (step = 0; step < 4; step = step + 1)
                state4[side] = root_step(state4[side][25:14], state4[side][13:0],
                                         radicand3[side][13 - 2*step -: 2]);
            state5[side] = {root4[side], remainder4[side]};
            for (step = 0; step < 3; step = step + 1)
                state5[side] = root_step(state5[side][25:14], state5[side][13:0],
                                         radicand4[side][5 - 2*step -: 2]);
        end
    end

    always @(posedge clk) begin
        for (side = 0; side < 3; side = side + 1) begin
            radicand2[side]  <= scaled[side][23:0];
            saturate2[side]  <= |scaled[side][41:24];
            root3[side]      <= state3[side][25:14];
            remainder3[side] <= state3[side][13:0];
            radicand3[side]  <= radicand2[side][13:0];
            saturate3[side]  <= saturate2[side];
            root4[side]      <= state4[side][25:14];
            remainder4[side] <= state4[side][13:0];
            radicand4[side]  <= radicand3[side][5:0];
            saturate4[side]  <= saturate3[side];
            side5[side]      <= saturate4[side] ? 12'hFFF : state5[side][25:14];
        end
    end

    assign side_opp = side5[0];
    assign side_b   = side5[1];
    assign side_c   = side5[2];

endmodule
