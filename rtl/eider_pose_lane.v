// Pose solver lane

module eider_pose_lane (
    input          clk,
    input          reset,
    input          scan_en,
    input          flush,
    input          take,
    input  [59:0]  p,
    input  [59:0]  q,
    input  [161:0] rotation,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [71:0]  translation,
    /* verilator lint_on UNUSEDSIGNAL */
    output [8:4]   stage_valid,
    output [41:0]  product_square,
    output [41:0]  product_cross,
    output [41:0]  product_pair,
    output [20:0]  point,
    output [21:0]  residual
);

    genvar k;

    // Track the pair from cycle c (stage[0]) to c + 8
    reg [8:0] stage;

    always @(posedge clk) begin
        if (reset || flush)
            stage <= 9'd0;
        else
            stage <= {stage[7:0], take};
    end

    assign stage_valid = stage[8:4];

    // Gate the datapath while a pair is in flight
    wire gclk;
    wire gate_enable = take | (|stage[6:0]) | reset;

    eider_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Input register
    reg [59:0] p_hold;
    reg [59:0] q_hold;

    always @(posedge gclk) begin
        if (take) begin
            p_hold <= p;
            q_hold <= q;
        end
    end

    // Rotation multipliers, one column each, rows x, y, z in cycles c to c + 2
    wire signed [28:0] rotate_low  [0:2];
    wire signed [28:0] rotate_high [0:2];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_rotate
            reg [17:0] entry;

            // Load the entry of the next row, so the multiplier starts at a register
            always @(posedge gclk) begin
                if (take)
                    entry <= rotation[18 * k +: 18];
                else if (stage[0])
                    entry <= rotation[18 * (3 + k) +: 18];
                else if (stage[1])
                    entry <= rotation[18 * (6 + k) +: 18];
            end

            eider_ps_split_mul #(
                .A_WIDTH   (20),
                .B_WIDTH   (18),
                .LOW_WIDTH (9)
            ) u_mul (
                .clk  (gclk),
                .a    (p_hold[20 * k +: 20]),
                .b    (entry),
                .low  (rotate_low[k]),
                .high (rotate_high[k])
            );
        end
    endgenerate

    // Add the row and clamp it, in cycles c + 1 to c + 3
    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [39:0] row_sum = (rotate_high[0] <<< 9) + rotate_low[0]
                               + (rotate_high[1] <<< 9) + rotate_low[1]
                               + (rotate_high[2] <<< 9) + rotate_low[2];
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on WIDTHEXPAND */

    wire [23:0] row_shifted = row_sum[39:16];
    wire        row_fits    = (row_shifted[23:20] == {4{row_shifted[20]}});
    wire [20:0] row_point   = row_fits ? row_shifted[20:0] : {row_shifted[23], {20{~row_shifted[23]}}};

    // Form t >> 4 minus q for the same row
    wire [19:0] shift_t = ({20{stage[1]}} & translation[4 +: 20])
                        | ({20{stage[2]}} & translation[28 +: 20])
                        | ({20{stage[3]}} & translation[52 +: 20]);
    wire [19:0] map_q   = ({20{stage[1]}} & q_hold[0 +: 20])
                        | ({20{stage[2]}} & q_hold[20 +: 20])
                        | ({20{stage[3]}} & q_hold[40 +: 20]);

    wire [20:0] row_offset = $signed(shift_t) - $signed(map_q);

    // Hold a and b of each row for four cycles
    reg [20:0] ax;
    reg [20:0] ay;
    reg [20:0] az;
    reg [20:0] bx;
    reg [20:0] by;
    reg [20:0] bz;

    always @(posedge gclk) begin
        if (stage[1]) begin
            ax <= row_point;
            bx <= row_offset;
        end
        if (stage[2]) begin
            ay <= row_point;
            by <= row_offset;
        end
        if (stage[3]) begin
            az <= row_point;
            bz <= row_offset;
        end
    end

    // Load the pair multiplier operands one cycle ahead, in cycles c + 2 to c + 5
    // The residual is a + b and never clamps, so a x r equals a x b and the
    // cross terms use b. Cycle c + 2 takes ay, and c + 3 takes az, straight
    // from the row adder.
    reg [20:0] left_0;
    reg [20:0] right_0;
    reg [20:0] left_1;
    reg [20:0] right_1;
    reg [20:0] left_2;
    reg [20:0] right_2;

    always @(posedge gclk) begin
        left_0  <= ({21{stage[2] | stage[3]}} & ax)
                 | ({21{stage[4]}} & ay)
                 | ({21{stage[5]}} & az);
        right_0 <= ({21{stage[2]}} & ax)
                 | ({21{stage[3]}} & row_point)
                 | ({21{stage[4] | stage[5]}} & az);
        left_1  <= ({21{stage[2]}} & row_point)
                 | ({21{stage[3]}} & ax)
                 | ({21{stage[4]}} & az)
                 | ({21{stage[5]}} & ay);
        right_1 <= ({21{stage[2]}} & row_point)
                 | ({21{stage[3]}} & by)
                 | ({21{stage[4]}} & bx)
                 | ({21{stage[5]}} & bz);
        left_2  <= ({21{stage[2] | stage[4]}} & ax)
                 | ({21{stage[3]}} & ay)
                 | ({21{stage[5]}} & az);
        right_2 <= ({21{stage[2]}} & row_point)
                 | ({21{stage[3]}} & bx)
                 | ({21{stage[4]}} & bz)
                 | ({21{stage[5]}} & by);
    end

    // Pair multipliers, in cycles c + 3 to c + 6
    wire signed [30:0] pair_low_0;
    wire signed [31:0] pair_high_0;
    wire signed [30:0] pair_low_1;
    wire signed [31:0] pair_high_1;
    wire signed [30:0] pair_low_2;
    wire signed [31:0] pair_high_2;

    eider_ps_split_mul #(
        .A_WIDTH   (21),
        .B_WIDTH   (21),
        .LOW_WIDTH (10)
    ) u_pair_0 (
        .clk  (gclk),
        .a    (left_0),
        .b    (right_0),
        .low  (pair_low_0),
        .high (pair_high_0)
    );

    eider_ps_split_mul #(
        .A_WIDTH   (21),
        .B_WIDTH   (21),
        .LOW_WIDTH (10)
    ) u_pair_1 (
        .clk  (gclk),
        .a    (left_1),
        .b    (right_1),
        .low  (pair_low_1),
        .high (pair_high_1)
    );

    eider_ps_split_mul #(
        .A_WIDTH   (21),
        .B_WIDTH   (21),
        .LOW_WIDTH (10)
    ) u_pair_2 (
        .clk  (gclk),
        .a    (left_2),
        .b    (right_2),
        .low  (pair_low_2),
        .high (pair_high_2)
    );

    // Add the half products, in cycles c + 4 to c + 7
    /* verilator lint_off WIDTHEXPAND */
    wire signed [41:0] whole_0 = (pair_high_0 <<< 10) + pair_low_0;
    wire signed [41:0] whole_1 = (pair_high_1 <<< 10) + pair_low_1;
    wire signed [41:0] whole_2 = (pair_high_2 <<< 10) + pair_low_2;
    /* verilator lint_on WIDTHEXPAND */

    // Subtract the partner of a cross term, except in cycle c + 4
    // The gate has a register of its own, because stage[4] also drives the
    // operand selects and would load this path.
    reg first_pair;

    always @(posedge gclk) begin
        first_pair <= stage[3];
    end

    wire signed [41:0] partner = {42{~first_pair}} & whole_2;

    assign product_square = whole_0;
    assign product_cross  = whole_1 - partner;
    assign product_pair   = whole_2;

    // Rotated target and residual of each row, in cycles c + 5 to c + 7
    wire [20:0] offset = ({21{stage[5]}} & bx)
                       | ({21{stage[6]}} & by)
                       | ({21{stage[7]}} & bz);

    assign point    = ({21{stage[5]}} & ax)
                    | ({21{stage[6]}} & ay)
                    | ({21{stage[7]}} & az);
    assign residual = $signed(point) + $signed(offset);

endmodule
