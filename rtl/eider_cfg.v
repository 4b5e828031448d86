// Configuration register file

module eider_cfg (
    input              clk,
    input              reset,
    input              scan_en,

    input      [11:0]  cfg_awaddr,
    input              cfg_awvalid,
    output             cfg_awready,
    input      [31:0]  cfg_wdata,
    input      [3:0]   cfg_wstrb,
    input              cfg_wvalid,
    output             cfg_wready,
    output     [1:0]   cfg_bresp,
    output             cfg_bvalid,
    input              cfg_bready,
    input      [11:0]  cfg_araddr,
    input              cfg_arvalid,
    output             cfg_arready,
    output reg [31:0]  cfg_rdata,
    output reg [1:0]   cfg_rresp,
    output             cfg_rvalid,
    input              cfg_rready,

    output reg         enable,
    output reg [11:0]  frame_height,
    output reg [23:0]  min_weight,
    output reg [15:0]  ecc_limit,
    output reg [19:0]  row_band,
    output reg [19:0]  disp_min,
    output reg [19:0]  disp_max,
    output reg [7:0]   pair_lines,
    output reg [19:0]  cal_cx,
    output reg [19:0]  cal_cy,
    output reg [23:0]  cal_fb,
    output reg [15:0]  cal_kf,
    output reg [3:0]   side_shift,
    output reg [4:0]   pivot_shift,

    input              thr_req_l,
    output reg         thr_ack_l,
    output reg [10:0]  thr_data_l,
    input              thr_req_r,
    output reg         thr_ack_r,
    output reg [10:0]  thr_data_r,

    input      [511:0] status_words
);

    localparam [31:0] BLOCK_ID = 32'h52545431;
    localparam [1:0]  RESP_OKAY = 2'b00;
    localparam [1:0]  RESP_SLVERR = 2'b10;

    // Handshake registers
    reg write_ready;
    reg write_response;
    reg read_ready;
    reg read_response;

    assign cfg_awready = write_ready & ~reset;
    assign cfg_wready = write_ready & ~reset;
    assign cfg_bvalid = write_response & ~reset;
    assign cfg_arready = read_ready & ~reset;
    assign cfg_rvalid = read_response & ~reset;
    assign cfg_bresp = RESP_OKAY;

    wire write_fire = write_ready & cfg_awvalid & cfg_wvalid;
    wire read_fire = read_ready & cfg_arvalid;

    // Accept one write at a time
    always @(posedge clk) begin
        if (reset) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
        end else begin
            write_ready <= cfg_awvalid & cfg_wvalid & ~write_ready & ~write_response;
            if (write_fire)
                write_response <= 1'b1;
            else if (cfg_bready)
                write_response <= 1'b0;
        end
    end

    // Accept one read at a time
    always @(posedge clk) begin
        if (reset) begin
            read_ready <= 1'b0;
            read_response <= 1'b0;
        end else begin
            read_ready <= cfg_arvalid & ~read_ready & ~read_response;
            if (read_fire)
                read_response <= 1'b1;
            else if (cfg_rready)
                read_response <= 1'b0;
        end
    end

    // Gate the register clock outside writes
    wire register_clk;

    eider_clock_gate u_register_gate (
        .clk         (clk),
        .enable      (write_fire | reset),
        .test_enable (scan_en),
        .gclk        (register_clk)
    );

    // Decode the write
    wire [9:0] write_word = cfg_awaddr[11:2];
    wire [31:0] write_mask = {{8{cfg_wstrb[3]}}, {8{cfg_wstrb[2]}}, {8{cfg_wstrb[1]}}, {8{cfg_wstrb[0]}}};
    wire [31:0] keep_mask = ~write_mask;
    wire [31:0] write_bits = cfg_wdata & write_mask;

    wire write_control = write_fire && write_word == 10'h001;
    wire write_frame_height = write_fire && write_word == 10'h002;
    wire write_thresh_l = write_fire && write_word == 10'h003;
    wire write_thresh_r = write_fire && write_word == 10'h004;
    wire write_min_weight = write_fire && write_word == 10'h005;
    wire write_ecc_limit = write_fire && write_word == 10'h006;
    wire write_row_band = write_fire && write_word == 10'h007;
    wire write_disp_min = write_fire && write_word == 10'h008;
    wire write_disp_max = write_fire && write_word == 10'h009;
    wire write_pair_lines = write_fire && write_word == 10'h00A;
    wire write_cal_cx = write_fire && write_word == 10'h00B;
    wire write_cal_cy = write_fire && write_word == 10'h00C;
    wire write_cal_fb = write_fire && write_word == 10'h00D;
    wire write_cal_kf = write_fire && write_word == 10'h00E;
    wire write_side_shift = write_fire && write_word == 10'h00F;
    wire write_pivot_shift = write_fire && write_word == 10'h010;

    // Control registers
    reg [9:0] thresh_l;
    reg [9:0] thresh_r;

    always @(posedge register_clk) begin
        if (reset) begin
            enable <= 1'b0;
            frame_height <= 12'd3000;
            thresh_l <= 10'd512;
            thresh_r <= 10'd512;
            min_weight <= 24'd64;
            ecc_limit <= 16'h5C29;
            row_band <= 20'h00200;
            disp_min <= 20'h00100;
            disp_max <= 20'h40000;
            pair_lines <= 8'd8;
            cal_cx <= 20'h7D000;
            cal_cy <= 20'h5DC00;
            cal_fb <= 24'h2DC6C0;
            cal_kf <= 16'h1F40;
            side_shift <= 4'd4;
            pivot_shift <= 5'd20;
        end else begin
            if (write_control)
                enable <= (enable & keep_mask[0]) | write_bits[0];
            if (write_frame_height)
                frame_height <= (frame_height & keep_mask[11:0]) | write_bits[11:0];
            if (write_thresh_l)
                thresh_l <= (thresh_l & keep_mask[9:0]) | write_bits[9:0];
            if (write_thresh_r)
                thresh_r <= (thresh_r & keep_mask[9:0]) | write_bits[9:0];
            if (write_min_weight)
                min_weight <= (min_weight & keep_mask[23:0]) | write_bits[23:0];
            if (write_ecc_limit)
                ecc_limit <= (ecc_limit & keep_mask[15:0]) | write_bits[15:0];
            if (write_row_band)
                row_band <= (row_band & keep_mask[19:0]) | write_bits[19:0];
            if (write_disp_min)
                disp_min <= (disp_min & keep_mask[19:0]) | write_bits[19:0];
            if (write_disp_max)
                disp_max <= (disp_max & keep_mask[19:0]) | write_bits[19:0];
            if (write_pair_lines)
                pair_lines <= (pair_lines & keep_mask[7:0]) | write_bits[7:0];
            if (write_cal_cx)
                cal_cx <= (cal_cx & keep_mask[19:0]) | write_bits[19:0];
            if (write_cal_cy)
                cal_cy <= (cal_cy & keep_mask[19:0]) | write_bits[19:0];
            if (write_cal_fb)
                cal_fb <= (cal_fb & keep_mask[23:0]) | write_bits[23:0];
            if (write_cal_kf)
                cal_kf <= (cal_kf & keep_mask[15:0]) | write_bits[15:0];
            if (write_side_shift)
                side_shift <= (side_shift & keep_mask[3:0]) | write_bits[3:0];
            if (write_pivot_shift)
                pivot_shift <= (pivot_shift & keep_mask[4:0]) | write_bits[4:0];
        end
    end

    // Select the read word
    wire [9:0] read_word = cfg_araddr[11:2];
    wire [3:0] status_index = read_word[3:0];
    wire [31:0] status_word = status_words[32 * status_index +: 32];
    wire core_running = status_words[0];

    reg [31:0] read_data;
    reg        read_error;

    always @(*) begin
        read_data = 32'd0;
        read_error = 1'b0;
        case (read_word)
            10'h000: read_data = BLOCK_ID;
            10'h001: read_data = {31'd0, enable};
            10'h002: read_data = {20'd0, frame_height};
            10'h003: read_data = {22'd0, thresh_l};
            10'h004: read_data = {22'd0, thresh_r};
            10'h005: read_data = {8'd0, min_weight};
            10'h006: read_data = {16'd0, ecc_limit};
            10'h007: read_data = {12'd0, row_band};
            10'h008: read_data = {12'd0, disp_min};
            10'h009: read_data = {12'd0, disp_max};
            10'h00A: read_data = {24'd0, pair_lines};
            10'h00B: read_data = {12'd0, cal_cx};
            10'h00C: read_data = {12'd0, cal_cy};
            10'h00D: read_data = {8'd0, cal_fb};
            10'h00E: read_data = {16'd0, cal_kf};
            10'h00F: read_data = {28'd0, side_shift};
            10'h010: read_data = {27'd0, pivot_shift};
            default: begin
                // Status words read as zero while the core is in reset
                if (read_word[9:4] == 6'h04)
                    read_data = status_word & {32{core_running}};
                else
                    read_error = 1'b1;
            end
        endcase
    end

    // Register the read response
    always @(posedge clk) begin
        if (reset) begin
            cfg_rdata <= 32'd0;
            cfg_rresp <= RESP_OKAY;
        end else if (read_fire) begin
            cfg_rdata <= read_data;
            cfg_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        end
    end

    // Synchronize the threshold requests
    wire request_l;
    wire request_r;

    eider_sync u_sync_thr_l (
        .clk   (clk),
        .reset (reset),
        .d     (thr_req_l),
        .q     (request_l)
    );

    eider_sync u_sync_thr_r (
        .clk   (clk),
        .reset (reset),
        .d     (thr_req_r),
        .q     (request_r)
    );

    // Answer each new request with the current values
    always @(posedge clk) begin
        if (reset) begin
            thr_ack_l <= 1'b0;
            thr_data_l <= {1'b0, 10'd512};
            thr_ack_r <= 1'b0;
            thr_data_r <= {1'b0, 10'd512};
        end else begin
            if (request_l != thr_ack_l) begin
                thr_ack_l <= request_l;
                thr_data_l <= {enable, thresh_l};
            end
            if (request_r != thr_ack_r) begin
                thr_ack_r <= request_r;
                thr_data_r <= {enable, thresh_r};
            end
        end
    end

endmodule
