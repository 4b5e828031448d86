// Target queue

module eider_ix_queue (
    input         clk,
    input         reset,
    input         scan_en,
    input         push,
    input  [59:0] point,
    input  [1:0]  pop,
    output [2:0]  count,
    output [59:0] first,
    output [59:0] second
);

    reg [2:0] count_q;
    reg [1:0] head;

    wire [1:0] tail = head + count_q[1:0];

    always @(posedge clk) begin
        if (reset) begin
            count_q <= 3'd0;
            head    <= 2'd0;
        end else begin
            count_q <= count_q - {1'b0, pop} + {2'd0, push};
            head    <= head + pop;
        end
    end

    // Write each slot behind its own gate
    wire [59:0] slot [0:3];

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_slot
            wire       slot_clk;
            reg [59:0] point_q;

            eider_clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & (tail == index)) | reset),
                .test_enable (scan_en),
                .gclk        (slot_clk)
            );

            always @(posedge slot_clk)
                point_q <= point;

            assign slot[index] = point_q;
        end
    endgenerate

    assign count  = count_q;
    assign first  = slot[head];
    assign second = slot[head + 2'd1];

endmodule
