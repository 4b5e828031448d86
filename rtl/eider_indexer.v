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
    input  [15:0]  tgt_age,

    input          wr_valid,
    output         wr_ready,
    input          wr_table,
    input  [9:0]   wr_addr,
    input  [63:0]  wr_data,

    output         match_valid,
    output [59:0]  match_p,
    output [59:0]  match_q,
    output         pass1_done,
    output [9:0]   frame_targets,
    output [9:0]   frame_matches,
    output [7:0]   frame_flags,
    output         run_cancel,
    input          pose_done,
    output         commit,
    input          list_release,
    output         solve_clock_start,
    output [15:0]  solve_clock_age,

    input          pose_rd_en,
    input  [8:0]   pose_rd_addr,
    output         pose_rd_grant,
    output         pose_rd_valid,
    output [127:0] pose_rd_data,
    input          res_rd_en,
    input  [8:0]   res_rd_addr,
    output         res_rd_grant,
    output         res_rd_valid,
    output [127:0] res_rd_data,

    output         ev_list_drop
);

    localparam [1:0] COLLECT = 2'd0;
    localparam [1:0] ENDED   = 2'd1;
    localparam [1:0] HELD    = 2'd2;

    localparam [1:0] RUN_IDLE   = 2'd0;
    localparam [1:0] RUN_PASS1  = 2'd1;
    localparam [1:0] RUN_SOLVE  = 2'd2;
    localparam [1:0] RUN_DONE   = 2'd3;

    localparam [1:0] KIND_TARGET = 2'd0;
    localparam [1:0] KIND_END    = 2'd2;
    localparam [1:0] KIND_START  = 2'd3;

    reg [1:0] state;
    reg [1:0] run_state;
    reg       cancel_q;
    reg [15:0] age_q;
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

    wire [2:0]  queue_count;
    wire [59:0] queue_first;
    wire [59:0] queue_second;
    wire        scan_active;
    wire        scan_finish;
    wire        pass1_active;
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
    wire scan_start = (state == COLLECT || state == ENDED) & ~scan_active & (queue_count != 3'd0);

    // Start a run once every listed target is scanned and none waits. A
    // frame with no target starts its run at the frame end.
    wire run_live   = (run_state != RUN_IDLE);
    wire run_ready  = ~run_live & ~scan_active & (queue_count == 3'd0) & ~push;
    wire run_start  = run_ready & (((state == COLLECT) & (listed != 10'd0)) | (state == ENDED));
    wire cancel     = push & run_live;
    wire run_commit = (state == ENDED) & (run_state == RUN_DONE);

    always @(posedge clk) begin
        if (reset) begin
            state         <= COLLECT;
            run_state     <= RUN_IDLE;
            accepted      <= 10'd0;
            listed        <= 10'd0;
            dropped       <= 1'b0;
            end_flags     <= 8'd0;
            scan_two      <= 1'b0;
            solve_start_q <= 1'b0;
            age_q         <= 16'd0;
            cancel_q      <= 1'b0;
            list_drop_q   <= 1'b0;
        end else begin
            solve_start_q <= push | (frame_end & (accepted == 10'd0));
            if (accept)
                age_q <= tgt_age;
            cancel_q      <= cancel;
            list_drop_q   <= drop;
            if (push)
                accepted <= accepted + 10'd1;
            if (drop)
                dropped <= 1'b1;
            if (scan_start)
                scan_two <= (queue_count >= 3'd2);
            if (scan_finish)
                listed <= listed + {8'd0, scan_two, ~scan_two};

            case (run_state)
                RUN_IDLE: begin
                    if (run_start)
                        run_state <= RUN_PASS1;
                end
                RUN_PASS1: begin
                    if (cancel)
                        run_state <= RUN_IDLE;
                    else if (done)
                        run_state <= RUN_SOLVE;
                end
                RUN_SOLVE: begin
                    if (cancel)
                        run_state <= RUN_IDLE;
                    else if (pose_done)
                        run_state <= RUN_DONE;
                end
                default: begin
                    if (cancel || list_release)
                        run_state <= RUN_IDLE;
                end
            endcase

            case (state)
                COLLECT: begin
                    if (frame_end) begin
                        state     <= ENDED;
                        end_flags <= tgt_flags;
                    end
                end
                ENDED: begin
                    if (run_commit)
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

    // Hold the run figures until the next pass 1 ends
    always @(posedge clk) begin
        if (reset) begin
            targets_q <= 10'd0;
            matches_q <= 10'd0;
        end else if (done) begin
            targets_q <= listed;
            matches_q <= match_count;
        end
    end

    assign pass1_done        = done;
    assign frame_targets     = done ? listed : targets_q;
    assign frame_matches     = done ? match_count : matches_q;
    assign frame_flags       = end_flags | {3'd0, dropped, 4'd0};
    assign run_cancel        = cancel_q;
    assign commit            = run_commit;
    assign solve_clock_start = solve_start_q;
    assign solve_clock_age   = age_q;
    assign ev_list_drop      = list_drop_q;

    // Gate the wide datapath registers
    wire dist_clk;
    wire pass1_clk;

    eider_clock_gate u_dist_gate (
        .clk         (clk),
        .enable      (scan_active | pass1_active | reset),
        .test_enable (scan_en),
        .gclk        (dist_clk)
    );

    eider_clock_gate u_pass1_gate (
        .clk         (clk),
        .enable      (pass1_active | reset),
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
    wire [9:0]  probe_index;
    wire [59:0] map_point;

    eider_ix_pass1 #(
        .LANES (LANES)
    ) u_pass1 (
        .clk         (clk),
        .data_clk    (pass1_clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .start       (run_start),
        .cancel      (cancel),
        .count       (listed),
        .active      (pass1_active),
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
        .map_index   (probe_index),
        .map_point   (map_point),
        .match_valid (match_valid),
        .match_p     (match_p),
        .match_q     (match_q)
    );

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
    wire         map_read_any;
    wire [1:0]   map_bank_any;
    wire         map_half_any;
    wire [6:0]   map_word_any;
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
        .flush            (cancel),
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
        .map_index        (probe_index),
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
        .hash_read   (hash_read),
        .hash_half   (hash_half),
        .map_read    (map_read_any),
        .map_bank    (map_bank_any),
        .map_half    (map_half_any),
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
            map_ce[index]  = map_we[index] | (map_read_any & (map_bank_any == index[2:1]) & (map_half_any == index[0]));
            map_addr[index*7 +: 7] = map_we[index] ? drain_addr[8:2] : map_word_any;
            hash_we[index] = drain & drain_table & (drain_addr[9:8] == index[2:1]) & (drain_addr[7] == index[0]);
            hash_ce[index] = hash_we[index] | (hash_read & (hash_half == index[0]));
            hash_addr[index*7 +: 7] = hash_we[index] ? drain_addr[6:0] : hash_word;
        end
    end

    // Place the memories
    eider_sram_128x64 u_map_b0_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[0]),
        .we    (map_we[0]),
        .addr  (map_addr[6:0]),
        .wdata (drain_data),
        .rdata (map_rdata[63:0])
    );

    eider_sram_128x64 u_map_b0_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[1]),
        .we    (map_we[1]),
        .addr  (map_addr[13:7]),
        .wdata (drain_data),
        .rdata (map_rdata[127:64])
    );

    eider_sram_128x64 u_map_b1_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[2]),
        .we    (map_we[2]),
        .addr  (map_addr[20:14]),
        .wdata (drain_data),
        .rdata (map_rdata[191:128])
    );

    eider_sram_128x64 u_map_b1_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[3]),
        .we    (map_we[3]),
        .addr  (map_addr[27:21]),
        .wdata (drain_data),
        .rdata (map_rdata[255:192])
    );

    eider_sram_128x64 u_map_b2_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[4]),
        .we    (map_we[4]),
        .addr  (map_addr[34:28]),
        .wdata (drain_data),
        .rdata (map_rdata[319:256])
    );

    eider_sram_128x64 u_map_b2_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[5]),
        .we    (map_we[5]),
        .addr  (map_addr[41:35]),
        .wdata (drain_data),
        .rdata (map_rdata[383:320])
    );

    eider_sram_128x64 u_map_b3_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[6]),
        .we    (map_we[6]),
        .addr  (map_addr[48:42]),
        .wdata (drain_data),
        .rdata (map_rdata[447:384])
    );

    eider_sram_128x64 u_map_b3_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (map_ce[7]),
        .we    (map_we[7]),
        .addr  (map_addr[55:49]),
        .wdata (drain_data),
        .rdata (map_rdata[511:448])
    );

    eider_sram_128x64 u_hash_w0_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[0]),
        .we    (hash_we[0]),
        .addr  (hash_addr[6:0]),
        .wdata (drain_data),
        .rdata (hash_rdata[63:0])
    );

    eider_sram_128x64 u_hash_w0_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[1]),
        .we    (hash_we[1]),
        .addr  (hash_addr[13:7]),
        .wdata (drain_data),
        .rdata (hash_rdata[127:64])
    );

    eider_sram_128x64 u_hash_w1_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[2]),
        .we    (hash_we[2]),
        .addr  (hash_addr[20:14]),
        .wdata (drain_data),
        .rdata (hash_rdata[191:128])
    );

    eider_sram_128x64 u_hash_w1_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[3]),
        .we    (hash_we[3]),
        .addr  (hash_addr[27:21]),
        .wdata (drain_data),
        .rdata (hash_rdata[255:192])
    );

    eider_sram_128x64 u_hash_w2_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[4]),
        .we    (hash_we[4]),
        .addr  (hash_addr[34:28]),
        .wdata (drain_data),
        .rdata (hash_rdata[319:256])
    );

    eider_sram_128x64 u_hash_w2_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[5]),
        .we    (hash_we[5]),
        .addr  (hash_addr[41:35]),
        .wdata (drain_data),
        .rdata (hash_rdata[383:320])
    );

    eider_sram_128x64 u_hash_w3_h0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[6]),
        .we    (hash_we[6]),
        .addr  (hash_addr[48:42]),
        .wdata (drain_data),
        .rdata (hash_rdata[447:384])
    );

    eider_sram_128x64 u_hash_w3_h1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (hash_ce[7]),
        .we    (hash_we[7]),
        .addr  (hash_addr[55:49]),
        .wdata (drain_data),
        .rdata (hash_rdata[511:448])
    );

    // Grant the pair reads, to the solver during its passes and to the
    // result sender after the commit, which never overlap
    wire pose_grant = (run_state == RUN_SOLVE) & pose_rd_en;
    wire res_grant  = (state == HELD) & res_rd_en;
    wire pair_grant = pose_grant | res_grant;
    wire [8:0] pair_addr = pose_grant ? pose_rd_addr : res_rd_addr;

    assign pose_rd_grant = pose_grant;
    assign res_rd_grant  = res_grant;

    wire [1:0] port_ce;
    assign port_ce[0] = pair_grant & ~pair_addr[0];
    assign port_ce[1] = pair_grant & pair_addr[0];

    wire [7:0] port_addr0 = pair_addr[8:1];
    wire [7:0] port_addr1 = pair_addr[8:1];

    // Follow each pair read through the list and the map. A cancel drops
    // the reads in flight.
    reg        pair_valid0;
    reg        pair_valid1;
    reg        pair_valid2;
    reg        pair_pose0;
    reg        pair_pose1;
    reg        pair_pose2;
    reg        pair_bank0;

    always @(posedge clk) begin
        if (reset || cancel) begin
            pair_valid0 <= 1'b0;
            pair_valid1 <= 1'b0;
            pair_valid2 <= 1'b0;
        end else begin
            pair_valid0 <= pair_grant;
            pair_valid1 <= pair_valid0;
            pair_valid2 <= pair_valid1;
        end
        pair_pose0 <= pose_grant;
        pair_pose1 <= pair_pose0;
        pair_pose2 <= pair_pose1;
        pair_bank0 <= pair_addr[0];
    end

    wire pair_clk;

    eider_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_valid0 | pair_valid1 | reset),
        .test_enable (scan_en),
        .gclk        (pair_clk)
    );

    wire [127:0] pair_entry = pair_bank0 ? list_rdata1 : list_rdata0;

    reg [59:0] pair_point1;
    reg [9:0]  pair_index1;
    reg        pair_matched1;
    reg [59:0] pair_point2;
    reg [2:0]  pair_macro2;
    reg        pair_matched2;

    always @(posedge pair_clk) begin
        pair_point1   <= pair_entry[59:0];
        pair_index1   <= pair_entry[125:116];
        pair_matched1 <= pair_entry[126];
        pair_point2   <= pair_point1;
        pair_macro2   <= {pair_index1[1:0], pair_index1[9]};
        pair_matched2 <= pair_matched1;
    end

    // Read the model coordinates of a matched entry from the map
    wire pair_map_read = pair_valid1 & pair_matched1;

    assign map_read_any = map_read | pair_map_read;
    assign map_bank_any = pair_map_read ? pair_index1[1:0] : map_bank;
    assign map_half_any = pair_map_read ? pair_index1[9] : map_half;
    assign map_word_any = pair_map_read ? pair_index1[8:2] : map_word;

    wire [59:0]  pair_model = pair_matched2 ? map_rdata[pair_macro2*64 +: 60] : 60'd0;
    wire [127:0] pair_data  = {3'b000, pair_matched2, pair_model, 4'b0000, pair_point2};

    assign pose_rd_valid = pair_valid2 & pair_pose2;
    assign res_rd_valid  = pair_valid2 & ~pair_pose2;
    assign pose_rd_data  = pair_data;
    assign res_rd_data   = pair_data;

    wire [1:0] list_ce = scan_ce | pass1_ce | port_ce;
    wire [1:0] list_we = scan_we | pass1_we;

    wire [7:0] list_addr0 = scan_active ? scan_addr0 : pass1_active ? pass1_addr0 : port_addr0;
    wire [7:0] list_addr1 = scan_active ? scan_addr1 : pass1_active ? pass1_addr1 : port_addr1;

    eider_sram_256x128 u_list_0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (list_ce[0]),
        .we    (list_we[0]),
        .addr  (list_addr0),
        .wdata (pass1_active ? pass1_wdata : scan_wdata0),
        .rdata (list_rdata0)
    );

    eider_sram_256x128 u_list_1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (list_ce[1]),
        .we    (list_we[1]),
        .addr  (list_addr1),
        .wdata (pass1_active ? pass1_wdata : scan_wdata1),
        .rdata (list_rdata1)
    );

endmodule
