// Pose solver split multiplier

module eider_ps_split_mul #(
    parameter A_WIDTH   = 20,
    parameter B_WIDTH   = 18,
    parameter LOW_WIDTH = 9
) (
    input                                           clk,
    input  signed [A_WIDTH-1:0]                     a,
    input  signed [B_WIDTH-1:0]                     b,
    output reg signed [A_WIDTH+LOW_WIDTH-1:0]       low,
    output reg signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high
);

    wire signed [LOW_WIDTH:0]           b_low  = {1'b0, b[LOW_WIDTH-1:0]};
    wire signed [B_WIDTH-LOW_WIDTH-1:0] b_high = b[B_WIDTH-1:LOW_WIDTH];

    // Register both half products, added by the user in the next cycle
    always @(posedge clk) begin
        low  <= a * b_low;
        high <= a * b_high;
    end

endmodule
