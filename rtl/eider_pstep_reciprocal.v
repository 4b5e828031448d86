// Pose step reciprocal unit

module eider_pstep_reciprocal (
    input             clk,
    input             data_clk,
    input             reset,
    input             begin_op,
    input      [40:0] operand,
    input      [4:0]  destination,
    output            write,
    output reg [4:0]  write_destination,
    output     [40:0] write_data
);

    localparam [40:0] LARGEST = {1'b0, 9'd511, 31'h7fffffff};

    // Count one set-up cycle, 16 radix-4 steps and the write
    reg       active;
    reg [4:0] remaining;

    always @(posedge clk) begin
        if (reset) begin
            active    <= 1'b0;
            remaining <= 5'd0;
        end else if (begin_op) begin
            active    <= 1'b1;
            remaining <= 5'd16;
        end else if (remaining != 5'd0) begin
            remaining <= remaining - 5'd1;
        end else begin
            active <= 1'b0;
        end
    end

    assign write = active & (remaining == 5'd0);

    // Divide 2^64 by the significand, whose top quotient bit is always one
    wire [31:0] significand = {1'b1, operand[30:0]};

    reg [31:0] divisor;
    reg [33:0] triple;
    reg [31:0] remainder;
    reg [31:0] quotient;
    reg [8:0]  exponent;
    reg        sign;
    reg        zero;
    reg        power;

    wire [33:0] shifted = {remainder, 2'b00};
    wire [34:0] minus1  = {1'b0, shifted} - {3'b000, divisor};
    wire [34:0] minus2  = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    wire [34:0] minus3  = {1'b0, shifted} - {1'b0, triple};

    always @(posedge data_clk) begin
        if (begin_op) begin
            divisor           <= significand;
            triple            <= {2'b00, significand} + {1'b0, significand, 1'b0};
            remainder         <= 32'd0 - significand;
            quotient          <= 32'd0;
            exponent          <= operand[39:31];
            sign              <= operand[40];
            zero              <= operand[39:31] == 9'd0;
            power             <= operand[30:0] == 31'd0;
            write_destination <= destination;
        end else if (remaining != 5'd0) begin
            if (!minus3[34]) begin
                remainder <= minus3[31:0];
                quotient  <= {quotient[29:0], 2'd3};
            end else if (!minus2[34]) begin
                remainder <= minus2[31:0];
                quotient  <= {quotient[29:0], 2'd2};
            end else if (!minus1[34]) begin
                remainder <= minus1[31:0];
                quotient  <= {quotient[29:0], 2'd1};
            end else begin
                remainder <= shifted[31:0];
                quotient  <= {quotient[29:0], 2'd0};
            end
        end
    end

    // Form the result, 509 - e or 510 - e as exponent
    wire [9:0] result_exponent = (power ? 10'd510 : 10'd509) - {1'b0, exponent};
    wire       flushed         = result_exponent[9] | (result_exponent == 10'd0);

    assign write_data = zero ? LARGEST
                      : flushed ? 41'd0
                      : power ? {sign, result_exponent[8:0], 31'd0}
                      : {sign, result_exponent[8:0], quotient[31:1]};

endmodule
