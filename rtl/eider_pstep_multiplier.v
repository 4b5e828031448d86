// Pose step significand multiplier

module eider_pstep_multiplier (
    input             clk,
    input      [31:0] a,
    input      [31:0] b,
    output reg [63:0] product
);

    genvar i;

    // Form the radix-4 Booth rows
    wire [34:0] b_ext = {2'b00, b, 1'b0};
    wire [16:0] negative;
    wire [63:0] row [0:17];

    generate
        for (i = 0; i < 17; i = i + 1) begin : g_row
            wire [2:0]  triple    = b_ext[2 * i + 2:2 * i];
            wire        single    = triple[1] ^ triple[0];
            wire        double    = (triple == 3'b100) | (triple == 3'b011);
            wire [32:0] magnitude = single ? {1'b0, a} : double ? {a, 1'b0} : 33'd0;
            wire [32:0] bits      = magnitude ^ {33{triple[2]}};
            wire [65:0] placed    = {32'd0, ~triple[2], bits} << (2 * i);

            assign negative[i] = triple[2];

            // Add the negation bit of the row before, which lies below this row
            if (i == 0) begin : g_first
                assign row[i] = placed[63:0];
            end else begin : g_next
                assign row[i] = placed[63:0] | ({63'd0, negative[i - 1]} << (2 * i - 2));
            end
        end
    endgenerate

    // Add the sign extensions of rows 0 to 15 as one constant
    assign row[17] = 64'h5555555600000000;

    // Reduce 18 rows to 4
    wire [63:0] level1 [0:11];
    wire [63:0] level2 [0:7];
    wire [63:0] level3 [0:5];
    wire [63:0] level4 [0:3];

    generate
        for (i = 0; i < 6; i = i + 1) begin : g_level1
            eider_pstep_csa u_csa (
                .x     (row[3 * i]),
                .y     (row[3 * i + 1]),
                .z     (row[3 * i + 2]),
                .sum   (level1[2 * i]),
                .carry (level1[2 * i + 1])
            );
        end

        for (i = 0; i < 4; i = i + 1) begin : g_level2
            eider_pstep_csa u_csa (
                .x     (level1[3 * i]),
                .y     (level1[3 * i + 1]),
                .z     (level1[3 * i + 2]),
                .sum   (level2[2 * i]),
                .carry (level2[2 * i + 1])
            );
        end

        for (i = 0; i < 2; i = i + 1) begin : g_level3
            eider_pstep_csa u_csa (
                .x     (level2[3 * i]),
                .y     (level2[3 * i + 1]),
                .z     (level2[3 * i + 2]),
                .sum   (level3[2 * i]),
                .carry (level3[2 * i + 1])
            );
        end

        for (i = 0; i < 2; i = i + 1) begin : g_level4
            eider_pstep_csa u_csa (
                .x     (level3[3 * i]),
                .y     (level3[3 * i + 1]),
                .z     (level3[3 * i + 2]),
                .sum   (level4[2 * i]),
                .carry (level4[2 * i + 1])
            );
        end
    endgenerate

    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    // Register the four rows
    reg [63:0] partial [0:3];
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1)
            partial[k] <= level4[k];
    end

    // Reduce 4 rows to 2 and add them
    wire [63:0] level5_sum;
    wire [63:0] level5_carry;
    wire [63:0] level6_sum;
    wire [63:0] level6_carry;

    eider_pstep_csa u_level5 (
        .x     (partial[0]),
        .y     (partial[1]),
        .z     (partial[2]),
        .sum   (level5_sum),
        .carry (level5_carry)
    );

    eider_pstep_csa u_level6 (
        .x     (level5_sum),
        .y     (level5_carry),
        .z     (partial[3]),
        .sum   (level6_sum),
        .carry (level6_carry)
    );

    always @(posedge clk)
        product <= level6_sum + level6_carry;

endmodule
