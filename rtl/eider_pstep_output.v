// Pose step float to fixed conversion

module eider_pstep_output (
    input             clk,
    input      [40:0] value,
    input             translation,
    input      [23:0] t_base,
    output     [17:0] rotation_fixed,
    output     [23:0] translation_fixed
);

    // Shift down to one bit below the unit
    // The unit lies at exponent 270 for rotation (Q2.16) and 282 for
    // translation (sixteenths).
    wire [9:0]  unit_exponent = translation ? 10'd282 : 10'd270;
    wire [9:0]  right_shift   = unit_exponent - {1'b0, value[39:31]};
    wire        zero          = value[39:31] == 9'd0;
    wire        huge          = ~zero & ({1'b0, value[39:31]} >= unit_exponent);
    wire [31:0] significand   = {1'b1, value[30:0]};
    wire [31:0] pre_round     = (right_shift > 10'd32) ? 32'd0 : significand >> (right_shift[5:0] - 6'd1);

    reg [31:0] o1_pre_round;
    reg        o1_zero;
    reg        o1_huge;
    reg        o1_negative;

    always @(posedge clk) begin
        o1_pre_round <= pre_round;
        o1_zero      <= zero;
        o1_huge      <= huge;
        o1_negative  <= value[40];
    end

    // Round, clamp and add the old translation
    wire [31:0] rounded = o1_zero ? 32'd0 : ({1'b0, o1_pre_round[31:1]} + {31'd0, o1_pre_round[0]});

    wire rotation_over = o1_huge | (o1_negative ? rounded > 32'd131072 : rounded > 32'd131071);

    assign rotation_fixed = rotation_over ? (o1_negative ? 18'h20000 : 18'h1ffff)
                          : (o1_negative ? -rounded[17:0] : rounded[17:0]);

    wire signed [33:0] step     = o1_huge ? 34'sh80000000 : {2'b00, rounded};
    wire signed [33:0] moved    = $signed({{10{t_base[23]}}, t_base}) + (o1_negative ? -step : step);
    wire               too_high = moved > 34'sd8388607;
    wire               too_low  = moved < -34'sd8388608;

    assign translation_fixed = too_high ? 24'h7fffff : too_low ? 24'h800000 : moved[23:0];

endmodule
