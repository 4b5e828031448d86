// Pose step carry-save adder

module eider_pstep_csa #(
    parameter WIDTH = 64
) (
    input  [WIDTH-1:0] x,
    input  [WIDTH-1:0] y,
    input  [WIDTH-1:0] z,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    genvar i;

    // One full adder a column, so synthesis maps each to a full adder cell
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_column
            wire [1:0] total = {1'b0, x[i]} + {1'b0, y[i]} + {1'b0, z[i]};

            assign sum[i] = total[0];

            if (i + 1 < WIDTH) begin : g_carry
                assign carry[i + 1] = total[1];
            end
        end
    endgenerate

    assign carry[0] = 1'b0;

endmodule
