// Neighbor scan

module eider_ix_scan (
    input              clk,
    input              reset,
    input              scan_en,

    input              start,
    input              two,
    input      [9:0]   count,
    input      [59:0]  target0,
    input      [59:0]  target1,
    output             active,
    output             finish,

    // Distance units: bank 0 and bank 1 against each target
    output     [59:0]  operand0,
    output     [59:0]  operand1,
    input      [41:0]  square00,
    input      [41:0]  square01,
    input      [41:0]  square10,
    input      [41:0]  square11,

    // List banks
    input      [127:0] rdata0,
    input      [127:0] rdata1,
    output     [1:0]   ce,
    output     [1:0]   we,
    output     [7:0]   addr0,
    output     [7:0]   addr1,
    output     [127:0] wdata0,
    output     [127:0] wdata1
);

    localparam [8:0]  EMPTY_INDEX = 9'h1FF;
    localparam [18:0] EMPTY_DIST  = 19'h7FFFF;

    function [18:0] to_float;
        input [41:0] square;
        integer position;
        reg [5:0]  exponent;
        reg [41:0] shifted;
        begin
            exponent = 6'd0;
            for (position = 13; position < 42; position = position + 1)
                if (square[position])
                    exponent = position[5:0] - 6'd12;
            shifted  = square >> exponent;
            to_float = {exponent, shifted[12:0]};
        end
    endfunction

    function ranks_before;
        input [18:0] dist_a;
        input [8:0]  index_a;
        input [18:0] dist_b;
        input [8:0]  index_b;
        begin
            ranks_before = (dist_a < dist_b) || (dist_a == dist_b && index_a < index_b);
        end
    endfunction

    // Insert a candidate into a ranked pair {dist2, dist1, index2, index1}
    function [55:0] rank_insert;
        input [55:0] pair;
        input [8:0]  index;
        input [18:0] distance;
        begin
            if (ranks_before(distance, index, pair[36:18], pair[8:0]))
                rank_insert = {pair[36:18], distance, pair[8:0], index};
            else if (ranks_before(distance, index, pair[55:37], pair[17:9]))
                rank_insert = {distance, pair[36:18], index, pair[8:0]};
            else
                rank_insert = pair;
        end
    endfunction

    // Sequence the scan
    reg        active_q;
    reg        two_q;
    reg [9:0]  count_q;
    reg [2:0]  tail;
    reg [8:0]  reads0;
    reg [8:0]  reads1;
    reg [8:0]  pointer0;
    reg [8:0]  pointer1;
    reg        virtual_r;
    reg        virtual1;
    reg        virtual2;
    reg [1:0]  read_r;
    reg [1:0]  valid1;
    reg [1:0]  valid2;
    reg [1:0]  valid3;
    reg [1:0]  valid4;
    reg [1:0]  changed4;
    reg        virtual3;
    reg [7:0]  read_addr0;
    reg [7:0]  read_addr1;

    wire issued_all = (pointer0 == reads0) & (pointer1 == reads1);
    wire [9:0] rounded = count + 10'd1;

    assign active = active_q;
    assign finish = active_q & (tail == 3'd5);

    wire [1:0] write_back = valid4 & changed4;
    wire read0 = active_q & ~finish & (pointer0 != reads0) & ~write_back[0];
    wire read1 = active_q & ~finish & (pointer1 != reads1) & ~write_back[1];

    always @(posedge clk) begin
        if (reset) begin
            active_q  <= 1'b0;
            tail      <= 3'd0;
            virtual_r <= 1'b0;
            virtual1  <= 1'b0;
            virtual2  <= 1'b0;
            virtual3  <= 1'b0;
            read_r    <= 2'b00;
            valid1    <= 2'b00;
            valid2    <= 2'b00;
            valid3    <= 2'b00;
            valid4    <= 2'b00;
            pointer0  <= 9'd0;
            pointer1  <= 9'd0;
            reads0    <= 9'd0;
            reads1    <= 9'd0;
            two_q     <= 1'b0;
            count_q   <= 10'd0;
        end else begin
            virtual1 <= virtual_r;
            virtual2 <= virtual1;
            virtual3 <= virtual2;
            read_r   <= {read1, read0};
            valid1   <= read_r;
            valid2   <= valid1;
            valid3   <= valid2;
            valid4   <= valid3;
            if (start && !active_q) begin
                active_q  <= 1'b1;
                two_q     <= two;
                count_q   <= count;
                tail      <= 3'd0;
                pointer0  <= 9'd0;
                pointer1  <= 9'd0;
                reads0    <= rounded[9:1];
                reads1    <= count[9:1];
                virtual_r <= two;
            end else begin
                virtual_r <= 1'b0;
                if (read0)
                    pointer0 <= pointer0 + 9'd1;
                if (read1)
                    pointer1 <= pointer1 + 9'd1;
                if (finish)
                    active_q <= 1'b0;
                else if (active_q && issued_all)
                    tail <= tail + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (read0)
            read_addr0 <= pointer0[7:0];
        if (read1)
            read_addr1 <= pointer1[7:0];
    end

    // Carry the entries along the pipeline
    wire data_clk;

    eider_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (active_q | start | reset),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    reg [127:0] word1 [0:1];
    reg [127:0] word2 [0:1];
    reg [127:0] word3 [0:1];
    reg [127:0] word4 [0:1];
    reg [7:0]   addr1_q [0:1];
    reg [7:0]   addr2_q [0:1];
    reg [7:0]   addr3_q [0:1];
    reg [7:0]   addr4_q [0:1];
    reg [18:0]  float00;
    reg [18:0]  float01;
    reg [18:0]  float10;
    reg [18:0]  float11;
    reg [55:0]  tracker0;
    reg [55:0]  tracker1;

    assign operand0 = virtual_r ? target1 : rdata0[59:0];
    assign operand1 = rdata1[59:0];

    wire [8:0] index0 = count_q[8:0];
    wire [8:0] index1 = count_q[8:0] + 9'd1;

    // Update an existing entry's neighbors
    reg [55:0]  pair   [0:1];
    reg         change [0:1];
    reg [18:0]  new0;
    reg [18:0]  new1;
    integer bank;

    always @(*) begin
        for (bank = 0; bank < 2; bank = bank + 1) begin
            new0 = (bank == 1) ? float10 : float00;
            new1 = (bank == 1) ? float11 : float01;
            pair[bank]   = word3[bank][115:60];
            change[bank] = 1'b0;
            if (new0 < pair[bank][36:18]) begin
                pair[bank]   = {pair[bank][36:18], new0, pair[bank][8:0], index0};
                change[bank] = 1'b1;
            end else if (new0 < pair[bank][55:37]) begin
                pair[bank]   = {new0, pair[bank][36:18], index0, pair[bank][8:0]};
                change[bank] = 1'b1;
            end
            if (two_q) begin
                if (new1 < pair[bank][36:18]) begin
                    pair[bank]   = {pair[bank][36:18], new1, pair[bank][8:0], index1};
                    change[bank] = 1'b1;
                end else if (new1 < pair[bank][55:37]) begin
                    pair[bank]   = {new1, pair[bank][36:18], index1, pair[bank][8:0]};
                    change[bank] = 1'b1;
                end
            end
        end
    end

    // Track the new targets' nearest entries
    reg [55:0] next0;
    reg [55:0] next1;

    always @(*) begin
        next0 = tracker0;
        next1 = tracker1;
        if (virtual3) begin
            next0 = rank_insert(next0, index1, float00);
            next1 = rank_insert(next1, index0, float00);
        end else if (valid3[0]) begin
            next0 = rank_insert(next0, {addr3_q[0], 1'b0}, float00);
            next1 = rank_insert(next1, {addr3_q[0], 1'b0}, float01);
        end
        if (valid3[1]) begin
            next0 = rank_insert(next0, {addr3_q[1], 1'b1}, float10);
            next1 = rank_insert(next1, {addr3_q[1], 1'b1}, float11);
        end
    end

    always @(posedge data_clk) begin
        word1[0]   <= rdata0;
        word1[1]   <= rdata1;
        addr1_q[0] <= read_addr0;
        addr1_q[1] <= read_addr1;
        float00    <= to_float(square00);
        float01    <= to_float(square01);
        float10    <= to_float(square10);
        float11    <= to_float(square11);
        for (bank = 0; bank < 2; bank = bank + 1) begin
            word2[bank]   <= word1[bank];
            addr2_q[bank] <= addr1_q[bank];
            word3[bank]   <= word2[bank];
            addr3_q[bank] <= addr2_q[bank];
            word4[bank]   <= {12'd0, pair[bank], word3[bank][59:0]};
            addr4_q[bank] <= addr3_q[bank];
        end
        if (start && !active_q) begin
            tracker0 <= {EMPTY_DIST, EMPTY_DIST, EMPTY_INDEX, EMPTY_INDEX};
            tracker1 <= {EMPTY_DIST, EMPTY_DIST, EMPTY_INDEX, EMPTY_INDEX};
        end else begin
            tracker0 <= next0;
            tracker1 <= next1;
        end
    end

    always @(posedge clk) begin
        if (reset)
            changed4 <= 2'b00;
        else
            changed4 <= {change[1], change[0]};
    end

    // Write the new entries at the end of the scan
    wire [127:0] entry0 = {12'd0, tracker0, target0};
    wire [127:0] entry1 = {12'd0, tracker1, target1};
    wire [9:0]   next_index = count_q + 10'd1;
    wire         first_bank = count_q[0];

    wire [1:0] finish_write;
    assign finish_write[0] = finish & (~first_bank | two_q);
    assign finish_write[1] = finish & (first_bank | two_q);

    assign ce[0] = finish_write[0] | write_back[0] | read0;
    assign ce[1] = finish_write[1] | write_back[1] | read1;
    assign we    = finish_write | write_back;

    assign addr0 = finish_write[0] ? (first_bank ? next_index[8:1] : count_q[8:1])
                 : write_back[0] ? addr4_q[0] : pointer0[7:0];
    assign addr1 = finish_write[1] ? (first_bank ? count_q[8:1] : next_index[8:1])
                 : write_back[1] ? addr4_q[1] : pointer1[7:0];

    assign wdata0 = finish_write[0] ? (first_bank ? entry1 : entry0) : word4[0];
    assign wdata1 = finish_write[1] ? (first_bank ? entry0 : entry1) : word4[1];

endmodule
