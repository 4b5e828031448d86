// Stereo divider, restoring, 20 quotient bits

module eider_st_div (
    input         clk,
    input         reset,
    input         scan_en,
    input         start,
    input  [43:0] dividend,
    input  [23:0] divisor,
    output        done,
    output [19:0] quotient
);

    reg [4:0]  steps_left;
    reg        done_q;
    reg [23:0] remainder;
    reg [19:0] shift;

    wire [24:0] trial = {remainder, shift[19]} - {1'b0, divisor};
    wire        fits = !trial[24];
    wire        running = steps_left != 5'd0;

    // Count the steps
    always @(posedge clk) begin
        if (reset) begin
            steps_left <= 5'd0;
            done_q <= 1'b0;
        end else begin
            done_q <= steps_left == 5'd1 && !start;
            if (start)
                steps_left <= 5'd20;
            else if (running)
                steps_left <= steps_left - 5'd1;
        end
    end

    wire gclk;

    eider_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | running | reset),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Shift in one quotient bit a cycle
    // The caller keeps dividend[43:20] below the divisor, so the remainder
    // always fits 24 bits and the quotient 20.
    always @(posedge gclk) begin
        if (start) begin
            remainder <= dividend[43:20];
            shift <= dividend[19:0];
        end else begin
            remainder <= fits ? trial[23:0] : {remainder[22:0], shift[19]};
            shift <= {shift[18:0], fits};
        end
    end

    assign done = done_q;
    assign quotient = shift;

endmodule
