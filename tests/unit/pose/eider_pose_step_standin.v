// Stand-in solve step for the pose unit bench

module eider_pose_step (
    input          clk,
    input          reset,
    input          scan_en,
    input          start,
    input          last,
    input  [831:0] sums,
    input  [4:0]   pivot_shift,
    input  [161:0] r_in,
    input  [71:0]  t_in,
    output         done,
    output [161:0] r_out,
    output [71:0]  t_out,
    output         pivot_fail
);

    localparam [7:0] STEP_CYCLES = 8'd212;

    // Shift by the bit length of the count, so the update gain is 1/2 to 1
    wire [9:0] count = sums[52 * 9 +: 10];
    reg  [3:0] shift;
    integer    bit_index;

    always @(*) begin
        shift = 4'd0;
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
            if (count[bit_index])
                shift = bit_index + 1;
        end
    end

    reg  [71:0]  t_next;
    reg  [161:0] r_next;
    integer      j;
    reg signed [59:0] scaled;
    reg signed [59:0] moved;
    reg signed [51:0] cross_sum;
    reg signed [19:0] entry;

    always @(*) begin
        for (j = 0; j < 3; j = j + 1) begin
            scaled = $signed(sums[52 * (13 + j) +: 52]) <<< 4;
            scaled = scaled >>> shift;
            moved  = $signed(t_in[24 * j +: 24]) - scaled;
            if (moved > 60'sd8388607)
                t_next[24 * j +: 24] = 24'h7FFFFF;
            else if (moved < -60'sd8388608)
                t_next[24 * j +: 24] = 24'h800000;
            else
                t_next[24 * j +: 24] = moved[23:0];
        end
        for (j = 0; j < 9; j = j + 1) begin
            cross_sum = sums[52 * (10 + j % 3) +: 52];
            entry = $signed(r_in[18 * j +: 18]);
            if (!last && cross_sum > 0)
                entry = entry + 20'sd1;
            else if (!last && cross_sum < 0)
                entry = entry - 20'sd1;
            if (entry > 20'sd131071)
                entry = 20'sd131071;
            else if (entry < -20'sd131072)
                entry = -20'sd131072;
            r_next[18 * j +: 18] = entry[17:0];
        end
    end

    // Count from start and present the result in the done cycle
    reg [7:0]   count_up;
    reg         busy;
    reg         done_pulse;
    reg [161:0] r_hold;
    reg [71:0]  t_hold;
    reg         fail_hold;

    always @(posedge clk) begin
        if (reset) begin
            count_up   <= 8'd0;
            busy       <= 1'b0;
            done_pulse <= 1'b0;
            r_hold     <= 162'd0;
            t_hold     <= 72'd0;
            fail_hold  <= 1'b0;
        end else begin
            done_pulse <= 1'b0;
            if (start) begin
                busy     <= 1'b1;
                count_up <= 8'd1;
            end else if (busy) begin
                count_up <= count_up + 8'd1;
                if (count_up == STEP_CYCLES - 8'd1) begin
                    busy       <= 1'b0;
                    done_pulse <= 1'b1;
                    r_hold     <= r_next;
                    t_hold     <= t_next;
                    fail_hold  <= (count < 10'd3);
                end
            end
        end
    end

    assign done       = done_pulse;
    assign r_out      = r_hold;
    assign t_out      = t_hold;
    assign pivot_fail = fail_hold;

endmodule
