// Stereo output queue

module eider_st_queue (
    input         clk,
    input         reset,
    input         scan_en,

    input         push_frame,
    input  [1:0]  push_kind,
    input  [3:0]  push_flags,
    output        room,

    input         offer,
    input  [19:0] offer_x,
    input  [19:0] offer_y,
    input  [19:0] offer_z,
    output        offer_allowed,

    output        tgt_valid,
    input         tgt_ready,
    output [1:0]  tgt_kind,
    output [19:0] tgt_x,
    output [19:0] tgt_y,
    output [19:0] tgt_z,
    output [7:0]  tgt_flags,
    output [15:0] tgt_age,

    output        ev_queue_drop
);

    localparam [1:0] KIND_TARGET = 2'd0;
    localparam [1:0] KIND_END    = 2'd2;
    localparam [1:0] KIND_START  = 2'd3;

    // Spacing of 260 cycles, counted down to zero
    localparam [8:0] SPACING = 9'd259;

    reg [1:0] write_index;
    reg [1:0] read_index;
    reg [2:0] fill;
    reg [8:0] offer_timer;
    reg [8:0] send_timer;
    reg       dropped;
    reg       drop_q;

    wire full = fill == 3'd4;
    wire take_target = offer && !full;
    wire write = push_frame || take_target;

    wire [61:0] entry_in = push_frame ? {push_kind, 55'd0, dropped && push_kind == KIND_END, push_flags} :
                                        {KIND_TARGET, offer_z, offer_y, offer_x};

    // Store the entries, each behind its own gate
    wire [247:0] entries;

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire       entry_clk;
            reg [61:0] entry;

            eider_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write && write_index == slot) | reset),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= entry_in;
            end

            assign entries[62 * slot +: 62] = entry;
        end
    endgenerate

    // Age every entry from its write, saturating at 65,535
    wire [63:0] ages;
    wire        age_clk;

    eider_clock_gate u_age_gate (
        .clk         (clk),
        .enable      (write | (fill != 3'd0) | reset),
        .test_enable (scan_en),
        .gclk        (age_clk)
    );

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_age
            reg [15:0] age;

            always @(posedge age_clk) begin
                if (reset || (write && write_index == slot))
                    age <= 16'd0;
                else if (age != 16'hFFFF)
                    age <= age + 16'd1;
            end

            assign ages[16 * slot +: 16] = age;
        end
    endgenerate

    wire [61:0] head = entries[62 * read_index +: 62];
    wire [1:0]  head_kind = head[61:60];
    wire        head_target = head_kind == KIND_TARGET;
    wire        out_valid = fill != 3'd0 && (!head_target || send_timer == 9'd0);
    wire        take = out_valid && tgt_ready;

    // Move the pointers and the timers
    always @(posedge clk) begin
        if (reset) begin
            write_index <= 2'd0;
            read_index <= 2'd0;
            fill <= 3'd0;
            offer_timer <= 9'd0;
            send_timer <= 9'd0;
            dropped <= 1'b0;
            drop_q <= 1'b0;
        end else begin
            drop_q <= offer && full;
            if (write)
                write_index <= write_index + 2'd1;
            if (take)
                read_index <= read_index + 2'd1;
            if (write && !take)
                fill <= fill + 3'd1;
            else if (take && !write)
                fill <= fill - 3'd1;

            if (offer)
                offer_timer <= SPACING;
            else if (offer_timer != 9'd0)
                offer_timer <= offer_timer - 9'd1;

            if (take && head_target)
                send_timer <= SPACING;
            else if (send_timer != 9'd0)
                send_timer <= send_timer - 9'd1;

            if (push_frame && push_kind == KIND_START)
                dropped <= 1'b0;
            else if (offer && full)
                dropped <= 1'b1;
        end
    end

    assign room = !full;
    assign offer_allowed = offer_timer == 9'd0;
    assign tgt_valid = out_valid;
    assign tgt_kind = out_valid ? head_kind : 2'd0;
    assign tgt_x = (out_valid && head_target) ? head[19:0] : 20'd0;
    assign tgt_y = (out_valid && head_target) ? head[39:20] : 20'd0;
    assign tgt_z = (out_valid && head_target) ? head[59:40] : 20'd0;
    assign tgt_flags = (out_valid && head_kind == KIND_END) ? head[7:0] : 8'd0;
    assign tgt_age = out_valid ? ages[16 * read_index +: 16] : 16'd0;
    assign ev_queue_drop = drop_q;

endmodule
