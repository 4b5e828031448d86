// Front end pixel input

module eider_fe_input (
    input             clk,
    input             reset,
    input             scan_en,

    input      [39:0] pix_tdata,
    input             pix_tvalid,
    output            pix_tready,
    input             pix_tuser,
    input             pix_tlast,

    output reg        thr_req,
    input             thr_ack,
    input      [10:0] thr_data,

    output            sof_accept,
    output            line_accept,
    output            pull_enable,
    output            pull_valid,
    input             other_pull_valid,
    input             sof_admit,

    input      [3:0]  write_used,
    output            write_en,
    output     [42:0] write_entry
);

    // Pull the thresholds
    wire ack_sync;

    eider_sync u_ack_sync (
        .clk   (clk),
        .reset (reset),
        .d     (thr_ack),
        .q     (ack_sync)
    );

    reg [1:0] settle;
    reg       primed;
    reg       copy_valid;
    reg       copy_enable;
    reg [9:0] copy_threshold;

    wire match = settle[1] & (ack_sync == thr_req);

    always @(posedge clk) begin
        if (reset) begin
            settle     <= 2'd0;
            primed     <= 1'b0;
            copy_valid <= 1'b0;
            thr_req    <= 1'b0;
        end else begin
            if (!settle[1])
                settle <= settle + 2'd1;
            if (match) begin
                thr_req <= ~thr_req;
                primed  <= 1'b1;
                if (primed)
                    copy_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (match && primed) begin
            copy_enable    <= thr_data[10];
            copy_threshold <= thr_data[9:0];
        end
    end

    // Take each beat into the input register
    reg        ready_reg;
    reg        in_valid;
    reg [39:0] in_data;
    reg        in_user;
    reg        in_last;
    reg        in_admit;

    assign pix_tready = ready_reg & ~reset;

    wire accept = pix_tvalid & pix_tready;

    // Report each accepted start of frame and line end to the pairing
    assign sof_accept  = accept & pix_tuser;
    assign line_accept = accept & pix_tlast;
    assign pull_enable = copy_enable;
    assign pull_valid  = copy_valid;

    wire in_gclk;

    eider_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (accept | reset),
        .test_enable (scan_en),
        .gclk        (in_gclk)
    );

    always @(posedge in_gclk) begin
        in_data <= pix_tdata;
        in_user <= pix_tuser;
        in_last <= pix_tlast;
        in_admit <= sof_admit;
    end

    // Hold the enable and threshold of the frame
    reg       frame_open;
    reg       frame_enable;
    reg [9:0] frame_threshold;

    wire       beat_enable    = in_user ? in_admit : frame_enable;
    wire [9:0] beat_threshold = in_user ? copy_threshold : frame_threshold;
    wire       beat_write     = in_user | (frame_open & frame_enable);
    wire       room           = ~write_used[3];
    wire       consume        = in_valid & (~beat_write | room);

    assign write_en = in_valid & beat_write & room;

    // Subtract the threshold
    wire [10:0] diff0 = {1'b0, in_data[9:0]}   - {1'b0, beat_threshold};
    wire [10:0] diff1 = {1'b0, in_data[19:10]} - {1'b0, beat_threshold};
    wire [10:0] diff2 = {1'b0, in_data[29:20]} - {1'b0, beat_threshold};
    wire [10:0] diff3 = {1'b0, in_data[39:30]} - {1'b0, beat_threshold};

    wire [9:0] weight0 = diff0[10] ? 10'd0 : diff0[9:0];
    wire [9:0] weight1 = diff1[10] ? 10'd0 : diff1[9:0];
    wire [9:0] weight2 = diff2[10] ? 10'd0 : diff2[9:0];
    wire [9:0] weight3 = diff3[10] ? 10'd0 : diff3[9:0];

    assign write_entry = {in_user & ~beat_enable, in_user, in_last,
                          weight3, weight2, weight1, weight0};

    // Set the next ready as if no read freed an entry meanwhile
    // After a reset both feeds wait for both first pulls, so that their
    // ready rises at one edge and starts of frame that the ISP offers
    // together are accepted together (Frame pairing).
    wire       in_valid_next = accept | (in_valid & ~consume);
    wire [3:0] used_next     = write_used + {3'd0, write_en};

    always @(posedge clk) begin
        if (reset) begin
            ready_reg  <= 1'b0;
            in_valid   <= 1'b0;
            frame_open <= 1'b0;
        end else begin
            ready_reg <= copy_valid & other_pull_valid & (~in_valid_next | (used_next < 4'd8));
            in_valid  <= in_valid_next;
            if (consume && in_user)
                frame_open <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (consume && in_user) begin
            frame_enable    <= in_admit;
            frame_threshold <= copy_threshold;
        end
    end

endmodule
