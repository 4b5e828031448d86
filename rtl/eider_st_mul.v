// Stereo multiplier, 48 x 24 unsigned

module eider_st_mul (
    input         clk,
    input  [47:0] op_a,
    input  [23:0] op_b,
    output [71:0] product
);

    reg [47:0] a_q;
    reg [23:0] b_q;
    reg [55:0] low_q;
    reg [55:0] middle_q;
    reg [55:0] high_q;
    reg [71:0] product_q;

    // Register the operands, then multiply by each byte of op_b
    always @(posedge clk) begin
        a_q <= op_a;
        b_q <= op_b;
        low_q <= a_q * b_q[7:0];
        middle_q <= a_q * b_q[15:8];
        high_q <= a_q * b_q[23:16];
        product_q <= {16'd0, low_q} + {8'd0, middle_q, 8'd0} + {high_q, 16'd0};
    end

    assign product = product_q;

endmodule
