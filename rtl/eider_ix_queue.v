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

    reg [2:0]   count_q;
    reg [239:0] points;

    wire [2:0] kept = count_q - {1'b0, pop};

    always @(posedge clk) begin
        if (reset)
            count_q <= 3'd0;
        else
            count_q <= kept + {2'd0, push};
    end

    wire data_clk;

    eider_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (push | (pop != 2'd0) | reset),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    // Move the waiting targets forward and append at the tail
    integer slot;

    always @(posedge data_clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (push && kept == slot)
                points[slot*60 +: 60] <= point;
            else if (slot + pop < 4)
                points[slot*60 +: 60] <= points[(slot + pop)*60 +: 60];
        end
    end

    assign count  = count_q;
    assign first  = points[59:0];
    assign second = points[119:60];

endmodule
