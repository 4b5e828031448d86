// Indexer

module eider_indexer #(
    parameter LANES = 1
) (
    input          clk,
    input          reset,
    input          scan_en,
    input  [3:0]   side_shift,

    input          tgt_valid,
    output         tgt_ready,
    input  [1:0]   tgt_kind,
    input  [19:0]  tgt_x,
    input  [19:0]  tgt_y,
    input  [19:0]  tgt_z,
    input  [7:0]   tgt_flags,

    input          wr_valid,
    output         wr_ready,
    input          wr_table,
    input  [9:0]   wr_addr,
    input  [63:0]  wr_data,

    output         match_valid,
    input          match_ready,
    output [59:0]  match_p,
    output [59:0]  match_q,
    output         pass1_done,
    output [9:0]   frame_targets,
    output [9:0]   frame_matches,
    output [7:0]   frame_flags,
    input          list_release,
    output         solve_clock_start,

    input          pose_rd_en,
    input  [8:0]   pose_rd_addr,
    output         pose_rd_grant,
    output [127:0] pose_rd_data,
    input          res_rd_en,
    input  [8:0]   res_rd_addr,
    output         res_rd_grant,
    output [127:0] res_rd_data,

    output         ev_list_drop
);

    localparam [1:0] COLLECT = 2'd0;
    localparam [1:0] ENDING  = 2'd1;
    localparam [1:0] PASS1   = 2'd2;
    localparam [1:0] HELD    = 2'd3;

    localparam [1:0] KIND_TARGET = 2'd0;
    localparam [1:0] KIND_END    = 2'd2;
    localparam [1:0] KIND_START  = 2'd3;

    reg [1:0] state;
    reg [9:0] accepted;
    reg [9:0] listed;
    reg       dropped;
    reg [7:0] end_flags;
    reg [3:0] side_shift_q;
    reg       scan_two;
    reg       solve_start_q;
    reg       list_drop_q;
    reg [9:0] targets_q;
    reg [9:0] matches_q;
    reg [7:0] flags_q;

    wire [2:0]  queue_count;
    wire [59:0] queue_first;
    wire [59:0] queue_second;
    wire        scan_active;
    wire        scan_finish;
    wire        pass1_active;
    wire        pass1_step;
    wire        advance;
    wire        done;
    wire [9:0]  match_count;

    // Take targets into the queue
    wire collecting = (state == COLLECT);
    wire accept     = tgt_valid & tgt_ready;
    wire is_target  = (tgt_kind == KIND_TARGET);
    wire full_list  = (accepted == 10'd512);
    wire push       = accept & is_target & ~full_list;
    wire drop       = accept & is_target & full_list;
    wire frame_end  = accept & (tgt_kind == KIND_END);

    assign tgt_ready = ~reset & collecting & (queue_count != 3'd4);

    eider_ix_queue u_queue (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .push    (push),
        .point   ({tgt_z, tgt_y, tgt_x}),
        .pop     (scan_finish ? {scan_two, ~scan_two} : 2'd0),
        .count   (queue_count),
        .first   (queue_first),
        .second  (queue_second)
    );

    // Sequence the frame
    wire scan_start  = (state == COLLECT || state == ENDING) & ~scan_active & (queue_count != 3'd0);
    wire pass1_start = (state == ENDING) & ~scan_active & (queue_count == 3'd0);

    always @(posedge clk) begin
        if (reset) begin
            state         <= COLLECT;
            accepted      <= 10'd0;
            listed        <= 10'd0;
            dropped       <= 1'b0;
            end_flags     <= 8'd0;
            scan_two      <= 1'b0;
            solve_start_q <= 1'b0;
            list_drop_q   <= 1'b0;
        end else begin
            solve_start_q <= push | (frame_end & (accepted == 10'd0));
            list_drop_q   <= drop;
            if (push)
                accepted <= accepted + 10'd1;
            if (drop)
                dropped <= 1'b1;
            if (scan_start)
                scan_two <= (queue_count >= 3'd2);
            if (scan_finish)
                listed <= listed + {8'd0, scan_two, ~scan_two};
            case (state)
                COLLECT: begin
                    if (frame_end) begin
                        state     <= ENDING;
                        end_flags <= tgt_flags;
                    end
                end
                ENDING: begin
                    if (pass1_start)
                        state <= PASS1;
                end
                PASS1: begin
                    if (done)
                        state <= HELD;
                end
                default: begin
                    if (list_release) begin
                        state     <= COLLECT;
                        accepted  <= 10'd0;
                        listed    <= 10'd0;
                        dropped   <= 1'b0;
                        end_flags <= 8'd0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset || (accept && tgt_kind == KIND_START))
            side_shift_q <= side_shift;
    end

    // Hold the frame figures until the next pass 1 ends
    always @(posedge clk) begin
        if (reset) begin
            targets_q <= 10'd0;
            matches_q <= 10'd0;
            flags_q   <= 8'd0;
        end else if (done) begin
            targets_q <= listed;
            matches_q <= match_count;
            flags_q   <= end_flags | {3'd0, dropped, 4'd0};
        end
    end

    assign pass1_done        = done;
    assign frame_targets     = done ? listed : targets_q;
    assign frame_matches     = done ? match_count : matches_q;
    assign frame_flags       = done ? (end_flags | {3'd0, dropped, 4'd0}) : flags_q;
    assign solve_clock_start = solve_start_q;
    assign ev_list_drop      = list_drop_q;

    // Gate the wide datapath registers
    wire dist_clk;
    wire pass1_clk;

    eider_clock_gate u_dist_gate (
        .clk         (clk),
        .enable      (scan_active | pass1_step | reset),
        .test_enable (scan_en),
        .gclk        (dist_clk)
    );

    eider_clock_gate u_pass1_gate (
        .clk         (clk),
        .enable      (pass1_step | reset),
        .test_enable (scan_en),
        .gclk        (pass1_clk)
    );

    // Connect the scan to the list banks
    wire [127:0] list_rdata0;
    wire [127:0] list_rdata1;

    wire [1:0]   scan_ce;
    wire [1:0]   scan_we;
    wire [7:0]   scan_addr0;
    wire [7:0]   scan_addr1;
    wire [127:0] scan_wdata0;
    wire [127:0] scan_wdata1;
    wire [59:0]  scan_operand0;
    wire [59:0]  scan_operand1;

    wire [1:0]   pass1_ce;
    wire [1:0]   pass1_we;
    wire [7:0]   pass1_addr0;
    wire [7:0]   pass1_addr1;
    wire [127:0] pass1_wdata;
    wire [59:0]  operand_t;
    wire [59:0]  operand_a;
    wire [59:0]  operand_b;

    wire [41:0]  square0;
    wire [41:0]  square1;
    wire [41:0]  square2;
    wire [41:0]  square3;

    eider_ix_scan u_scan (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .start    (scan_start),
        .two      (queue_count >= 3'd2),
        .count    (listed),
        .target0  (queue_first),
        .target1  (queue_second),
        .active   (scan_active),
        .finish   (scan_finish),
        .operand0 (scan_operand0),
        .operand1 (scan_operand1),
        .square00 (square0),
        .square01 (square1),
        .square10 (square2),
        .square11 (square3),
        .rdata0   (list_rdata0),
        .rdata1   (list_rdata1),
        .ce       (scan_ce),
        .we       (scan_we),
        .addr0    (scan_addr0),
        .addr1    (scan_addr1),
        .wdata0   (scan_wdata0),
        .wdata1   (scan_wdata1)
    );

    // Share the distance units between the scans and pass 1
    eider_ix_dist u_dist_0 (
        .clk    (dist_clk),
        .p      (pass1_active ? operand_t : scan_operand0),
        .q      (pass1_active ? operand_a : queue_first),
        .square (square0)
    );

    eider_ix_dist u_dist_1 (
        .clk    (dist_clk),
        .p      (pass1_active ? operand_t : scan_operand0),
        .q      (pass1_active ? operand_b : queue_second),
        .square (square1)
    );

    eider_ix_dist u_dist_2 (
        .clk    (dist_clk),
        .p      (pass1_active ? operand_a : scan_operand1),
        .q      (pass1_active ? operand_b : queue_first),
        .square (square2)
    );

    eider_ix_dist u_dist_3 (
        .clk    (dist_clk),
        .p      (scan_operand1),
        .q      (queue_second),
        .square (square3)
    );

    // Run the triplet step
    wire        side_valid;
    wire [11:0] side_opp;
    wire [11:0] side_b;
    wire [11:0] side_c;
    wire        matched;
    wire [59:0] map_point;

    eider_ix_pass1 #(
        .LANES (LANES)
    ) u_pass1 (
        .clk         (clk),
        .data_clk    (pass1_clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .start       (pass1_start),
        .count       (listed),
        .active      (pass1_active),
        .advance     (advance),
        .done        (done),
        .match_count     (match_count),
        .rdata0      (list_rdata0),
        .rdata1      (list_rdata1),
        .ce          (pass1_ce),
        .we          (pass1_we),
        .addr0       (pass1_addr0),
        .addr1       (pass1_addr1),
        .wdata       (pass1_wdata),
        .operand_t   (operand_t),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .side_valid  (side_valid),
        .matched     (matched),
        .map_point   (map_point),
        .match_valid (match_valid),
        .match_ready (match_ready),
        .match_p     (match_p),
        .match_q     (match_q)
    );

    assign pass1_step = pass1_active & advance;

    eider_ix_triplet u_triplet (
        .clk        (pass1_clk),
        .side_shift (side_shift_q),
        .square_opp (square2),
        .square_b   (square0),
        .square_c   (square1),
        .side_opp   (side_opp),
        .side_b     (side_b),
        .side_c     (side_c)
    );

    // Probe the hash and read the map
    wire [7:0]   lookup_set;
    wire [3:0]   forward_hit;
    wire [155:0] forward_words;
    wire [9:0]   lookup_index;
    wire         forward_map_hit;
    wire [59:0]  forward_map_word;
    wire         hash_read;
    wire         hash_half;
    wire [6:0]   hash_word;
    wire         map_read;
    wire [1:0]   map_bank;
    wire         map_half;
    wire [6:0]   map_word;
    wire [511:0] hash_rdata;
    wire [511:0] map_rdata;
    wire [311:0] hash_fields;
    wire [479:0] map_fields;

    genvar macro;

    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_fields
            assign hash_fields[macro*39 +: 39] = hash_rdata[macro*64 +: 39];
            assign map_fields[macro*60 +: 60]  = map_rdata[macro*64 +: 60];
        end
    endgenerate

    eider_ix_probe u_probe (
        .clk              (clk),
        .data_clk         (pass1_clk),
        .reset            (reset),
        .advance          (advance),
        .side_valid       (side_valid),
        .side_opp         (side_opp),
        .side_b           (side_b),
        .side_c           (side_c),
        .lookup_set       (lookup_set),
        .forward_hit      (forward_hit),
        .forward_words    (forward_words),
        .lookup_index     (lookup_index),
        .forward_map_hit  (forward_map_hit),
        .forward_map_word (forward_map_word),
        .hash_read        (hash_read),
        .hash_half        (hash_half),
        .hash_word        (hash_word),
        .hash_rdata       (hash_fields),
        .map_read         (map_read),
        .map_bank         (map_bank),
        .map_half         (map_half),
        .map_word         (map_word),
        .map_rdata        (map_fields),
        .matched          (matched),
        .map_point        (map_point)
    );

    // Buffer the load writes
    wire        drain;
    wire        drain_table;
    wire [9:0]  drain_addr;
    wire [63:0] drain_data;

    eider_ix_wbuf u_wbuf (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .push        (wr_valid),
        .push_table  (wr_table),
        .push_addr   (wr_addr),
        .push_data   (wr_data),
        .room        (wr_ready),
        .hold        (~advance),
        .hash_read   (hash_read),
        .hash_half   (hash_half),
        .map_read    (map_read),
        .map_bank    (map_bank),
        .map_half    (map_half),
        .drain       (drain),
        .drain_table (drain_table),
        .drain_addr  (drain_addr),
        .drain_data  (drain_data),
        .probe_set   (lookup_set),
        .probe_hit   (forward_hit),
        .probe_words (forward_words),
        .map_index   (lookup_index),
        .map_hit     (forward_map_hit),
        .map_word    (forward_map_word)
    );

    // Drive the map and hash macro ports
    reg [7:0]  map_ce;
    reg [7:0]  map_we;
    reg [55:0] map_addr;
    reg [7:0]  hash_ce;
    reg [7:0]  hash_we;
    reg [55:0] hash_addr;
    integer index;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            map_we[index]  = drain & ~drain_table & (drain_addr[1:0] == index[2:1]) & (drain_addr[9] == index[0]);
            map_ce[index]  = map_we[index] | (map_read & (map_bank == index[2:1]) & (map_half == index[0]));
            map_addr[index*7 +: 7] = map_we[index] ? drain_addr[8:2] : map_word;
            hash_we[index] = drain & drain_table & (drain_addr[9:8] == index[2:1]) & (drain_addr[7] == index[0]);
            hash_ce[index] = hash_we[index] | (hash_read & (hash_half == index[0]));
            hash_addr[index*7 +: 7] = hash_we[index] ? drain_addr[6:0] : hash_word;
        end
    end

    // Place the memories
    eider_sram_128x64 u_map_b0_h0 (
        .clk   (clk),
        .ce    (map_ce[0]),
        .we    (map_we[0]),
        .addr  (map_addr[6:0]),
        .wdata (drain_data),
        .rdata (map_rdata[63:0])
    );

    eider_sram_128x64 u_map_b0_h1 (
        .clk   (clk),
        .ce    (map_ce[1]),
        .we    (map_we[1]),
        .addr  (map_addr[13:7]),
        .wdata (drain_data),
        .rdata (map_rdata[127:64])
    );

    eider_sram_128x64 u_map_b1_h0 (
        .clk   (clk),
        .ce    (map_ce[2]),
        .we    (map_we[2]),
        .addr  (map_addr[20:14]),
        .wdata (drain_data),
        .rdata (map_rdata[191:128])
    );

    eider_sram_128x64 u_map_b1_h1 (
        .clk   (clk),
        .ce    (map_ce[3]),
        .we    (map_we[3]),
        .addr  (map_addr[27:21]),
        .wdata (drain_data),
        .rdata (map_rdata[255:192])
    );

    eider_sram_128x64 u_map_b2_h0 (
        .clk   (clk),
        .ce    (map_ce[4]),
        .we    (map_we[4]),
        .addr  (map_addr[34:28]),
        .wdata (drain_data),
        .rdata (map_rdata[319:256])
    );

    eider_sram_128x64 u_map_b2_h1 (
        .clk   (clk),
        .ce    (map_ce[5]),
        .we    (map_we[5]),
        .addr  (map_addr[41:35]),
        .wdata (drain_data),
        .rdata (map_rdata[383:320])
    );

    eider_sram_128x64 u_map_b3_h0 (
        .clk   (clk),
        .ce    (map_ce[6]),
        .we    (map_we[6]),
        .addr  (map_addr[48:42]),
        .wdata (drain_data),
        .rdata (map_rdata[447:384])
    );

    eider_sram_128x64 u_map_b3_h1 (
        .clk   (clk),
        .ce    (map_ce[7]),
        .we    (map_we[7]),
        .addr  (map_addr[55:49]),
        .wdata (drain_data),
        .rdata (map_rdata[511:448])
    );

    eider_sram_128x64 u_hash_w0_h0 (
        .clk   (clk),
        .ce    (hash_ce[0]),
        .we    (hash_we[0]),
        .addr  (hash_addr[6:0]),
        .wdata (drain_data),
        .rdata (hash_rdata[63:0])
    );

    eider_sram_128x64 u_hash_w0_h1 (
        .clk   (clk),
        .ce    (hash_ce[1]),
        .we    (hash_we[1]),
        .addr  (hash_addr[13:7]),
        .wdata (drain_data),
        .rdata (hash_rdata[127:64])
    );

    eider_sram_128x64 u_hash_w1_h0 (
        .clk   (clk),
        .ce    (hash_ce[2]),
        .we    (hash_we[2]),
        .addr  (hash_addr[20:14]),
        .wdata (drain_data),
        .rdata (hash_rdata[191:128])
    );

    eider_sram_128x64 u_hash_w1_h1 (
        .clk   (clk),
        .ce    (hash_ce[3]),
        .we    (hash_we[3]),
        .addr  (hash_addr[27:21]),
        .wdata (drain_data),
        .rdata (hash_rdata[255:192])
    );

    eider_sram_128x64 u_hash_w2_h0 (
        .clk   (clk),
        .ce    (hash_ce[4]),
        .we    (hash_we[4]),
        .addr  (hash_addr[34:28]),
        .wdata (drain_data),
        .rdata (hash_rdata[319:256])
    );

    eider_sram_128x64 u_hash_w2_h1 (
        .clk   (clk),
        .ce    (hash_ce[5]),
        .we    (hash_we[5]),
        .addr  (hash_addr[41:35]),
        .wdata (drain_data),
        .rdata (hash_rdata[383:320])
    );

    eider_sram_128x64 u_hash_w3_h0 (
        .clk   (clk),
        .ce    (hash_ce[6]),
        .we    (hash_we[6]),
        .addr  (hash_addr[48:42]),
        .wdata (drain_data),
        .rdata (hash_rdata[447:384])
    );

    eider_sram_128x64 u_hash_w3_h1 (
        .clk   (clk),
        .ce    (hash_ce[7]),
        .we    (hash_we[7]),
        .addr  (hash_addr[55:49]),
        .wdata (drain_data),
        .rdata (hash_rdata[511:448])
    );

    // Grant the list ports of the solver and the result sender
    wire held        = (state == HELD);
    wire pose_bank   = pose_rd_addr[0];
    wire res_bank    = res_rd_addr[0];
    wire pose_grant  = held & pose_rd_en;
    wire res_grant   = held & res_rd_en & ~(pose_rd_en & (pose_bank == res_bank));
    reg  pose_bank_q;
    reg  res_bank_q;

    assign pose_rd_grant = pose_grant;
    assign res_rd_grant  = res_grant;

    always @(posedge clk) begin
        if (pose_grant)
            pose_bank_q <= pose_bank;
        if (res_grant)
            res_bank_q <= res_bank;
    end

    assign pose_rd_data = pose_bank_q ? list_rdata1 : list_rdata0;
    assign res_rd_data  = res_bank_q ? list_rdata1 : list_rdata0;

    wire [1:0] port_ce;
    assign port_ce[0] = (pose_grant & ~pose_bank) | (res_grant & ~res_bank);
    assign port_ce[1] = (pose_grant & pose_bank) | (res_grant & res_bank);

    wire [7:0] port_addr0 = (pose_grant & ~pose_bank) ? pose_rd_addr[8:1] : res_rd_addr[8:1];
    wire [7:0] port_addr1 = (pose_grant & pose_bank) ? pose_rd_addr[8:1] : res_rd_addr[8:1];

    wire [1:0] list_ce = scan_ce | pass1_ce | port_ce;
    wire [1:0] list_we = scan_we | pass1_we;

    wire [7:0] list_addr0 = scan_active ? scan_addr0 : pass1_active ? pass1_addr0 : port_addr0;
    wire [7:0] list_addr1 = scan_active ? scan_addr1 : pass1_active ? pass1_addr1 : port_addr1;

    eider_sram_256x128 u_list_0 (
        .clk   (clk),
        .ce    (list_ce[0]),
        .we    (list_we[0]),
        .addr  (list_addr0),
        .wdata (pass1_active ? pass1_wdata : scan_wdata0),
        .rdata (list_rdata0)
    );

    eider_sram_256x128 u_list_1 (
        .clk   (clk),
        .ce    (list_ce[1]),
        .we    (list_we[1]),
        .addr  (list_addr1),
        .wdata (pass1_active ? pass1_wdata : scan_wdata1),
        .rdata (list_rdata1)
    );

endmodule
