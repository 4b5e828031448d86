// Pose step integer to float conversion

module eider_pstep_convert (
    input          clk,
    input  [4:0]   source,
    input  [831:0] sums,
    input  [161:0] r_in,
    output [40:0]  value
);

    // Select the input and take its magnitude
    wire [287:0] rotation_padded = {126'd0, r_in};
    wire [17:0]  rotation_entry  = rotation_padded[18 * source[3:0] +: 18];
    wire [51:0]  selected        = source[4] ? {{34{rotation_entry[17]}}, rotation_entry} : sums[52 * source[3:0] +: 52];

    reg [51:0] magnitude;
    reg        negative;
    reg        rotation;

    always @(posedge clk) begin
        magnitude <= selected[51] ? -selected : selected;
        negative  <= selected[51];
        rotation  <= source[4];
    end

    // Normalize and truncate to 32 bits
    reg [5:0] leading;
    integer   i;

    always @(*) begin
        leading = 6'd52;
        for (i = 0; i < 52; i = i + 1)
            if (magnitude[i])
                leading = 6'd51 - i[5:0];
    end

    wire [51:0] normalized = magnitude << leading;
    wire [8:0]  exponent   = 9'd306 - {3'b000, leading} - (rotation ? 9'd16 : 9'd0);

    assign value = (magnitude == 52'd0) ? 41'd0 : {negative, exponent, normalized[50:20]};

endmodule
