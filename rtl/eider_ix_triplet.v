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

    // One digit of the integer square root: {root, remainder}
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
    reg [41:0] shifted;
    reg [25:0] state;

    always @(posedge clk) begin
        for (side = 0; side < 3; side = side + 1) begin
            // Scale by the side step
            shifted           = squares[side] >> {side_shift, 1'b0};
            radicand2[side]  <= shifted[23:0];
            saturate2[side]  <= |shifted[41:24];

            // Digits 11 to 7
            state = {12'd0, 14'd0};
            for (step = 0; step < 5; step = step + 1)
                state = root_step(state[25:14], state[13:0], radicand2[side][23 - 2*step -: 2]);
            root3[side]      <= state[25:14];
            remainder3[side] <= state[13:0];
            radicand3[side]  <= radicand2[side][13:0];
            saturate3[side]  <= saturate2[side];

            // Digits 6 to 3
            state = {root3[side], remainder3[side]};
            for (step = 0; step < 4; step = step + 1)
                state = root_step(state[25:14], state[13:0], radicand3[side][13 - 2*step -: 2]);
            root4[side]      <= state[25:14];
            remainder4[side] <= state[13:0];
            radicand4[side]  <= radicand3[side][5:0];
            saturate4[side]  <= saturate3[side];

            // Digits 2 to 0, saturated to 4095
            state = {root4[side], remainder4[side]};
            for (step = 0; step < 3; step = step + 1)
                state = root_step(state[25:14], state[13:0], radicand4[side][5 - 2*step -: 2]);
            side5[side] <= saturate4[side] ? 12'hFFF : state[25:14];
        end
    end

    assign side_opp = side5[0];
    assign side_b   = side5[1];
    assign side_c   = side5[2];

endmodule
