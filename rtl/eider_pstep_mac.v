// Pose step multiply-add pipeline

module eider_pstep_mac (
    input         clk,
    input  [40:0] a,
    input  [40:0] b,
    input         negate_product,
    input  [40:0] addend,
    output [40:0] result
);

    localparam [39:0] MAGNITUDE_MAX = {9'd511, 31'h7fffffff};

    // Multiply the significands over stages M1 and M2
    wire [63:0] product;

    eider_pstep_multiplier u_multiplier (
        .clk     (clk),
        .a       ({1'b1, a[30:0]}),
        .b       ({1'b1, b[30:0]}),
        .product (product)
    );

    // Carry the exponent sum, sign and zero flag beside it
    reg [9:0] m1_exponent;
    reg       m1_sign;
    reg       m1_zero;
    reg [9:0] m2_exponent;
    reg       m2_sign;
    reg       m2_zero;

    always @(posedge clk) begin
        m1_exponent <= {1'b0, a[39:31]} + {1'b0, b[39:31]};
        m1_sign     <= a[40] ^ b[40];
        m1_zero     <= (a[39:31] == 9'd0) | (b[39:31] == 9'd0);
        m2_exponent <= m1_exponent;
        m2_sign     <= m1_sign;
        m2_zero     <= m1_zero;
    end

    // Truncate the product to 32 bits
    wire              top_bit          = product[63];
    wire [31:0]       product_top      = top_bit ? product[63:32] : product[62:31];
    wire signed [11:0] product_exponent = $signed({2'b00, m2_exponent}) - 12'sd255 + $signed({11'd0, top_bit});
    wire              product_sign     = m2_sign ^ negate_product;

    reg [40:0] p_word;
    reg [40:0] c_word;

    always @(posedge clk) begin
        if (m2_zero || product_exponent < 12'sd1)
            p_word <= 41'd0;
        else if (product_exponent > 12'sd511)
            p_word <= {product_sign, MAGNITUDE_MAX};
        else
            p_word <= {product_sign, product_exponent[8:0], product_top[30:0]};
        c_word <= addend;
    end

    // Align the smaller operand
    wire        c_larger    = c_word[39:0] > p_word[39:0];
    wire [40:0] larger      = c_larger ? c_word : p_word;
    wire [40:0] smaller     = c_larger ? p_word : c_word;
    wire [8:0]  difference  = larger[39:31] - smaller[39:31];
    wire [32:0] smaller_ext = {smaller[39:31] != 9'd0, smaller[30:0], 1'b0};

    // Keep one guard bit and the OR of the bits shifted out
    wire [65:0] shifted = {smaller_ext, 33'd0} >> difference[5:0];
    wire        far     = difference > 9'd33;

    reg [31:0] a1_larger;
    reg [32:0] a1_aligned;
    reg        a1_sticky;
    reg [8:0]  a1_exponent;
    reg        a1_sign;
    reg        a1_subtract;

    always @(posedge clk) begin
        a1_larger   <= {larger[39:31] != 9'd0, larger[30:0]};
        a1_aligned  <= far ? 33'd0 : shifted[65:33];
        a1_sticky   <= far ? (smaller_ext != 33'd0) : (shifted[32:0] != 33'd0);
        a1_exponent <= larger[39:31];
        a1_sign     <= larger[40];
        a1_subtract <= larger[40] ^ smaller[40];
    end

    // Add, with the sticky bit as a borrow when subtracting
    wire [33:0] larger_ext = {1'b0, a1_larger, 1'b0};
    wire [33:0] total      = a1_subtract ? larger_ext - {1'b0, a1_aligned} - {33'd0, a1_sticky}
                                         : larger_ext + {1'b0, a1_aligned};

    reg [5:0] leading;
    integer   i;

    always @(*) begin
        leading = 6'd34;
        for (i = 0; i < 34; i = i + 1)
            if (total[i])
                leading = 6'd33 - i[5:0];
    end

    reg [33:0] a2_total;
    reg [5:0]  a2_leading;
    reg [8:0]  a2_exponent;
    reg        a2_sign;

    always @(posedge clk) begin
        a2_total    <= total;
        a2_leading  <= leading;
        a2_exponent <= a1_exponent;
        a2_sign     <= a1_sign;
    end

    // Normalize and truncate
    wire [33:0]       normalized   = a2_total << a2_leading;
    wire signed [11:0] sum_exponent = $signed({3'b000, a2_exponent}) + 12'sd1 - $signed({6'd0, a2_leading});

    assign result = (a2_total == 34'd0 || sum_exponent < 12'sd1) ? 41'd0
                  : (sum_exponent > 12'sd511) ? {a2_sign, MAGNITUDE_MAX}
                  : {a2_sign, sum_exponent[8:0], normalized[32:2]};

endmodule
