// Pose solver accumulator

module eider_ps_accumulator #(
    parameter OPERAND_WIDTH = 42,
    parameter SUM_WIDTH     = 52
) (
    input                      clk,
    input                      clear,
    input  [OPERAND_WIDTH-1:0] operand_next,
    output [51:0]              sum
);

    reg  signed [OPERAND_WIDTH-1:0] operand;
    reg  signed [SUM_WIDTH-1:0]     total;

    // Sign-extend the operand and the narrow sums
    /* verilator lint_off WIDTHEXPAND */
    wire signed [SUM_WIDTH-1:0]     addend = operand;
    wire signed [51:0]              total_wide = total;
    /* verilator lint_on WIDTHEXPAND */

    // Keep the loop to one add from the operand register
    always @(posedge clk) begin
        operand <= operand_next;
        if (clear)
            total <= {SUM_WIDTH{1'b0}};
        else
            total <= total + addend;
    end

    assign sum = total_wide;

endmodule
