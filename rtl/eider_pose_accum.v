// Pose solver accumulators

module eider_pose_accum #(
    parameter LANES = 1
) (
    input                  clk,
    input                  reset,
    input                  scan_en,
    input                  clear,
    input  [LANES*5-1:0]   stage_valid,
    input  [LANES*42-1:0]  product_square,
    input  [LANES*42-1:0]  product_cross,
    input  [LANES*42-1:0]  product_pair,
    input  [LANES*21-1:0]  point,
    input  [LANES*22-1:0]  residual,
    output [831:0]         sums
);

    genvar l;

    // Stage bits c + 4 to c + 8 of every lane
    wire [LANES-1:0] at_4;
    wire [LANES-1:0] at_5;
    wire [LANES-1:0] at_6;
    wire [LANES-1:0] at_7;
    wire [LANES-1:0] at_8;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_stage
            assign at_4[l] = stage_valid[5 * l];
            assign at_5[l] = stage_valid[5 * l + 1];
            assign at_6[l] = stage_valid[5 * l + 2];
            assign at_7[l] = stage_valid[5 * l + 3];
            assign at_8[l] = stage_valid[5 * l + 4];
        end
    endgenerate

    // Open the gate while a contribution or its add is due
    wire gclk;
    wire gate_enable = (|at_4) | (|at_5) | (|at_6) | (|at_7) | (|at_8) | clear | reset;

    eider_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Select the one lane due for each sum, or zero
    reg [41:0] select_xx;
    reg [41:0] select_yy;
    reg [41:0] select_zz;
    reg [41:0] select_xy;
    reg [41:0] select_xz;
    reg [41:0] select_yz;
    reg [20:0] select_x;
    reg [20:0] select_y;
    reg [20:0] select_z;
    reg [1:0]  select_count;
    reg [41:0] select_cross_x;
    reg [41:0] select_cross_y;
    reg [41:0] select_cross_z;
    reg [21:0] select_rx;
    reg [21:0] select_ry;
    reg [21:0] select_rz;

    integer lane;

    always @(*) begin
        select_xx      = 42'd0;
        select_yy      = 42'd0;
        select_zz      = 42'd0;
        select_xy      = 42'd0;
        select_xz      = 42'd0;
        select_yz      = 42'd0;
        select_x       = 21'd0;
        select_y       = 21'd0;
        select_z       = 21'd0;
        select_count   = 2'd0;
        select_cross_x = 42'd0;
        select_cross_y = 42'd0;
        select_cross_z = 42'd0;
        select_rx      = 22'd0;
        select_ry      = 22'd0;
        select_rz      = 22'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            select_xx      = select_xx      | ({42{at_4[lane]}} & product_square[42 * lane +: 42]);
            select_yy      = select_yy      | ({42{at_4[lane]}} & product_cross[42 * lane +: 42]);
            select_xy      = select_xy      | ({42{at_4[lane]}} & product_pair[42 * lane +: 42]);
            select_xz      = select_xz      | ({42{at_5[lane]}} & product_square[42 * lane +: 42]);
            select_cross_z = select_cross_z | ({42{at_5[lane]}} & product_cross[42 * lane +: 42]);
            select_x       = select_x       | ({21{at_5[lane]}} & point[21 * lane +: 21]);
            select_rx      = select_rx      | ({22{at_5[lane]}} & residual[22 * lane +: 22]);
            select_yz      = select_yz      | ({42{at_6[lane]}} & product_square[42 * lane +: 42]);
            select_cross_y = select_cross_y | ({42{at_6[lane]}} & product_cross[42 * lane +: 42]);
            select_y       = select_y       | ({21{at_6[lane]}} & point[21 * lane +: 21]);
            select_ry      = select_ry      | ({22{at_6[lane]}} & residual[22 * lane +: 22]);
            select_zz      = select_zz      | ({42{at_7[lane]}} & product_square[42 * lane +: 42]);
            select_cross_x = select_cross_x | ({42{at_7[lane]}} & product_cross[42 * lane +: 42]);
            select_z       = select_z       | ({21{at_7[lane]}} & point[21 * lane +: 21]);
            select_rz      = select_rz      | ({22{at_7[lane]}} & residual[22 * lane +: 22]);
            select_count   = select_count   | {1'b0, at_7[lane]};
        end
    end

    // Accumulators, in the order of the sums
    wire [51:0] sum [0:15];

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_xx (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_xx),
        .sum          (sum[0])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_yy (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_yy),
        .sum          (sum[1])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_zz (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_zz),
        .sum          (sum[2])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_xy (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_xy),
        .sum          (sum[3])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_xz (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_xz),
        .sum          (sum[4])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_yz (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_yz),
        .sum          (sum[5])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (21),
        .SUM_WIDTH     (30)
    ) u_x (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_x),
        .sum          (sum[6])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (21),
        .SUM_WIDTH     (30)
    ) u_y (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_y),
        .sum          (sum[7])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (21),
        .SUM_WIDTH     (30)
    ) u_z (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_z),
        .sum          (sum[8])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (2),
        .SUM_WIDTH     (11)
    ) u_count (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_count),
        .sum          (sum[9])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_cross_x (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_cross_x),
        .sum          (sum[10])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_cross_y (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_cross_y),
        .sum          (sum[11])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (42),
        .SUM_WIDTH     (52)
    ) u_cross_z (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_cross_z),
        .sum          (sum[12])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (22),
        .SUM_WIDTH     (31)
    ) u_rx (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_rx),
        .sum          (sum[13])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (22),
        .SUM_WIDTH     (31)
    ) u_ry (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_ry),
        .sum          (sum[14])
    );

    eider_ps_accumulator #(
        .OPERAND_WIDTH (22),
        .SUM_WIDTH     (31)
    ) u_rz (
        .clk          (gclk),
        .clear        (clear),
        .operand_next (select_rz),
        .sum          (sum[15])
    );

    generate
        for (l = 0; l < 16; l = l + 1) begin : g_sums
            assign sums[52 * l +: 52] = sum[l];
        end
    endgenerate

endmodule
