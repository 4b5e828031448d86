// Triplet step sequencer

module eider_ix_pass1 #(
    parameter LANES      = 1,
    parameter WINDOW     = 4,
    parameter SLOT_BITS  = 2
) (
    input              clk,
    input              data_clk,
    input              reset,
    input              scan_en,

    input              start,
    input              cancel,
    input      [9:0]   count,
    output             active,
    output reg         done,
    output reg [9:0]   match_count,

    // List banks
    input      [127:0] rdata0,
    input      [127:0] rdata1,
    output     [1:0]   ce,
    output     [1:0]   we,
    output     [7:0]   addr0,
    output     [7:0]   addr1,
    output     [127:0] wdata,

    // Distance units: t to a, t to b, a to b
    output     [59:0]  operand_t,
    output     [59:0]  operand_a,
    output     [59:0]  operand_b,

    // Probe pipeline
    output             side_valid,
    input              matched,
    input      [9:0]   map_index,
    input      [59:0]  map_point,

    output             match_valid,
    output     [59:0]  match_p,
    output     [59:0]  match_q
);

    localparam DEPTH = 14;

    // An entry stays in the pipeline for DEPTH + 1 edges, and at most LANES
    // entries issue in any four edges
    localparam FIFO_DEPTH = 4 * LANES;
    localparam FIFO_BITS  = (FIFO_DEPTH > 16) ? 5 : (FIFO_DEPTH > 8) ? 4 : (FIFO_DEPTH > 4) ? 3 : 2;
    localparam integer FIFO_END = FIFO_DEPTH - 1;
    localparam [FIFO_BITS-1:0] FIFO_LAST = FIFO_END[FIFO_BITS-1:0];

    localparam [1:0] NONE   = 2'd0;
    localparam [1:0] ENTRY  = 2'd1;
    localparam [1:0] FIRST  = 2'd2;
    localparam [1:0] SECOND = 2'd3;

    reg        active_q;
    reg [9:0]  count_q;
    reg [9:0]  head;
    reg [9:0]  pointer [0:1];
    reg [9:0]  written;
    reg [2:0]  recent;

    // Hold the slots, indexed by entry modulo WINDOW
    wire [59:0] slot_t  [0:WINDOW-1];
    wire [55:0] slot_neighbors [0:WINDOW-1];
    wire [59:0] slot_a  [0:WINDOW-1];
    wire [59:0] slot_b  [0:WINDOW-1];
    wire [8:0]  index_a [0:WINDOW-1];
    wire [8:0]  index_b [0:WINDOW-1];
    wire [WINDOW-1:0] has_two;
    reg  [WINDOW-1:0] read_done;
    reg  [WINDOW-1:0] a_issued;
    reg  [WINDOW-1:0] a_done;
    reg  [WINDOW-1:0] b_issued;
    reg  [WINDOW-1:0] b_done;

    // Record the reads in flight, one a bank
    reg [1:0]           kind [0:1];
    reg [SLOT_BITS-1:0] kind_slot [0:1];

    // Track the entries along the triplet pipeline
    reg [DEPTH-1:0] carry_valid;
    reg [DEPTH-1:0] carry_two;

    reg         out_valid;
    reg         out_matched;
    reg [9:0]   out_index;
    reg [115:0] out_entry;
    reg [59:0]  out_q;

    assign active      = active_q;
    assign match_valid = out_valid & out_matched;
    assign match_p     = out_entry[59:0];
    assign match_q     = out_q;
    assign side_valid  = carry_valid[5] & carry_two[5];

    wire step = active_q;

    // Issue the oldest entry once its reads have returned
    wire [SLOT_BITS-1:0] head_slot = head[SLOT_BITS-1:0];
    wire head_complete = read_done[head_slot]
                       & (~has_two[head_slot] | (a_done[head_slot] & b_done[head_slot]));
    // Issue at most LANES entries in any four steps. The output stage keeps
    // that spacing, so every match finds its solver lane free and pass 1
    // never stalls on the match stream.
    wire [1:0] recent_count = {1'b0, recent[0]} + {1'b0, recent[1]} + {1'b0, recent[2]};
    wire lane_room = (recent_count < LANES);
    wire issue = step & (head != count_q) & head_complete & lane_room;

    assign operand_t = slot_t[head_slot];
    assign operand_a = slot_a[head_slot];
    assign operand_b = slot_b[head_slot];

    // Bank arbitration: match write, then entry read, then neighbor read
    reg [1:0]           access   [0:1];
    reg [SLOT_BITS-1:0] access_slot [0:1];
    reg [7:0]           access_addr [0:1];
    reg                 found;
    reg [SLOT_BITS-1:0] candidate;
    integer bank;
    integer age;

    always @(*) begin
        candidate = head_slot;
        for (bank = 0; bank < 2; bank = bank + 1) begin
            access[bank]      = NONE;
            access_slot[bank] = pointer[bank][SLOT_BITS-1:0];
            access_addr[bank] = pointer[bank][8:1];
            found             = 1'b0;
            if (out_valid && written[0] == bank[0]) begin
                access_addr[bank] = written[8:1];
            end else if (pointer[bank] < count_q && pointer[bank] < head + WINDOW) begin
                access[bank] = ENTRY;
            end else begin
                for (age = 0; age < WINDOW; age = age + 1) begin
                    candidate = head_slot + age[SLOT_BITS-1:0];
                    if (!found && read_done[candidate] && has_two[candidate]) begin
                        if (!a_issued[candidate] && index_a[candidate][0] == bank[0]) begin
                            found             = 1'b1;
                            access[bank]      = FIRST;
                            access_slot[bank] = candidate;
                            access_addr[bank] = index_a[candidate][8:1];
                        end else if (!b_issued[candidate] && index_b[candidate][0] == bank[0]) begin
                            found             = 1'b1;
                            access[bank]      = SECOND;
                            access_slot[bank] = candidate;
                            access_addr[bank] = index_b[candidate][8:1];
                        end
                    end
                end
            end
        end
    end

    wire [1:0] writing = {out_valid & written[0], out_valid & ~written[0]};

    assign we[0] = step & writing[0];
    assign we[1] = step & writing[1];
    assign ce[0] = step & (writing[0] | (access[0] != NONE));
    assign ce[1] = step & (writing[1] | (access[1] != NONE));
    assign addr0 = access_addr[0];
    assign addr1 = access_addr[1];
    assign wdata = {1'b0, out_matched, out_matched ? out_index : 10'd0, out_entry};

    // Update the control state
    integer slot;
    integer stage;

    always @(posedge clk) begin
        if (reset) begin
            active_q    <= 1'b0;
            done        <= 1'b0;
            count_q     <= 10'd0;
            head        <= 10'd0;
            pointer[0]  <= 10'd0;
            pointer[1]  <= 10'd1;
            written     <= 10'd0;
            recent      <= 3'd0;
            match_count     <= 10'd0;
            read_done   <= {WINDOW{1'b0}};
            a_issued    <= {WINDOW{1'b0}};
            a_done      <= {WINDOW{1'b0}};
            b_issued    <= {WINDOW{1'b0}};
            b_done      <= {WINDOW{1'b0}};
            kind[0]     <= NONE;
            kind[1]     <= NONE;
            carry_valid <= {DEPTH{1'b0}};
            out_valid   <= 1'b0;
        end else if (cancel) begin
            active_q    <= 1'b0;
            done        <= 1'b0;
            carry_valid <= {DEPTH{1'b0}};
            out_valid   <= 1'b0;
        end else if (start && !active_q) begin
            active_q    <= 1'b1;
            done        <= 1'b0;
            count_q     <= count;
            head        <= 10'd0;
            pointer[0]  <= 10'd0;
            pointer[1]  <= 10'd1;
            written     <= 10'd0;
            recent      <= 3'd0;
            match_count     <= 10'd0;
            read_done   <= {WINDOW{1'b0}};
            a_issued    <= {WINDOW{1'b0}};
            a_done      <= {WINDOW{1'b0}};
            b_issued    <= {WINDOW{1'b0}};
            b_done      <= {WINDOW{1'b0}};
            kind[0]     <= NONE;
            kind[1]     <= NONE;
            carry_valid <= {DEPTH{1'b0}};
            out_valid   <= 1'b0;
        end else begin
            done <= 1'b0;
            if (step) begin
                // Mark the returned reads
                for (bank = 0; bank < 2; bank = bank + 1) begin
                    case (kind[bank])
                        ENTRY:  read_done[kind_slot[bank]] <= 1'b1;
                        FIRST:  a_done[kind_slot[bank]]    <= 1'b1;
                        SECOND: b_done[kind_slot[bank]]    <= 1'b1;
                        default: ;
                    endcase
                end

                // Record the issued reads
                for (bank = 0; bank < 2; bank = bank + 1) begin
                    kind[bank]      <= writing[bank] ? NONE : access[bank];
                    kind_slot[bank] <= access_slot[bank];
                    if (!writing[bank]) begin
                        case (access[bank])
                            ENTRY:  pointer[bank] <= pointer[bank] + 10'd2;
                            FIRST:  a_issued[access_slot[bank]] <= 1'b1;
                            SECOND: b_issued[access_slot[bank]] <= 1'b1;
                            default: ;
                        endcase
                    end
                end

                // Issue into the triplet pipeline
                if (issue) begin
                    head                 <= head + 10'd1;
                    read_done[head_slot] <= 1'b0;
                    a_issued[head_slot]  <= 1'b0;
                    a_done[head_slot]    <= 1'b0;
                    b_issued[head_slot]  <= 1'b0;
                    b_done[head_slot]    <= 1'b0;
                end
                carry_valid <= {carry_valid[DEPTH-2:0], issue};
                recent      <= {recent[1:0], issue};

                // Count the match writes
                out_valid <= carry_valid[DEPTH-1];
                if (out_valid) begin
                    written <= written + 10'd1;
                    if (out_matched)
                        match_count <= match_count + 10'd1;
                end
            end
            if (active_q && (count_q == 10'd0 || (step && out_valid && written == count_q - 10'd1))) begin
                active_q <= 1'b0;
                done     <= 1'b1;
            end
        end
    end

    // Capture slot data, each field behind its own gate
    genvar index;

    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_slot
            // An entry read always returns on the bank of the slot's parity
            localparam PARITY = index % 2;

            wire [127:0] own = (PARITY == 1) ? rdata1 : rdata0;
            wire take_t  = step & (kind[PARITY] == ENTRY) & (kind_slot[PARITY] == index);
            wire take_a1 = (kind[1] == FIRST) & (kind_slot[1] == index);
            wire take_a  = step & (take_a1 | ((kind[0] == FIRST) & (kind_slot[0] == index)));
            wire take_b1 = (kind[1] == SECOND) & (kind_slot[1] == index);
            wire take_b  = step & (take_b1 | ((kind[0] == SECOND) & (kind_slot[0] == index)));
            wire t_clk;
            wire a_clk;
            wire b_clk;
            reg [59:0] t_q;
            reg [59:0] a_q;
            reg [59:0] b_q;
            reg [8:0]  first_q;
            reg [8:0]  second_q;
            reg [55:0] neighbors_q;
            reg        two_q;

            eider_clock_gate u_t_gate (
                .clk         (clk),
                .enable      (take_t | reset),
                .test_enable (scan_en),
                .gclk        (t_clk)
            );

            eider_clock_gate u_a_gate (
                .clk         (clk),
                .enable      (take_a | reset),
                .test_enable (scan_en),
                .gclk        (a_clk)
            );

            eider_clock_gate u_b_gate (
                .clk         (clk),
                .enable      (take_b | reset),
                .test_enable (scan_en),
                .gclk        (b_clk)
            );

            always @(posedge t_clk) begin
                t_q      <= own[59:0];
                first_q  <= own[68:60];
                second_q <= own[77:69];
                neighbors_q <= own[115:60];
                two_q    <= (own[115:97] != 19'h7FFFF);
            end

            always @(posedge a_clk)
                a_q <= take_a1 ? rdata1[59:0] : rdata0[59:0];

            always @(posedge b_clk)
                b_q <= take_b1 ? rdata1[59:0] : rdata0[59:0];

            assign slot_t[index]  = t_q;
            assign slot_neighbors[index] = neighbors_q;
            assign slot_a[index]  = a_q;
            assign slot_b[index]  = b_q;
            assign index_a[index] = first_q;
            assign index_b[index] = second_q;
            assign has_two[index] = two_q;
        end
    endgenerate

    // Hold the issued entries in order until their match write
    reg [115:0] fifo [0:FIFO_DEPTH-1];
    reg [FIFO_BITS-1:0] fifo_write;
    reg [FIFO_BITS-1:0] fifo_read;

    always @(posedge clk) begin
        if (reset || cancel || (start && !active_q)) begin
            fifo_write <= {FIFO_BITS{1'b0}};
            fifo_read  <= {FIFO_BITS{1'b0}};
        end else begin
            if (issue)
                fifo_write <= (fifo_write == FIFO_LAST) ? {FIFO_BITS{1'b0}} : fifo_write + 1'b1;
            if (step && carry_valid[DEPTH-1])
                fifo_read <= (fifo_read == FIFO_LAST) ? {FIFO_BITS{1'b0}} : fifo_read + 1'b1;
        end
    end

    always @(posedge data_clk) begin
        if (issue)
            fifo[fifo_write] <= {slot_neighbors[head_slot], slot_t[head_slot]};
    end

    // Shift the pipeline data, on a clock that runs only on steps
    always @(posedge data_clk) begin
        carry_two[0] <= has_two[head_slot];
        for (stage = 1; stage < DEPTH; stage = stage + 1)
            carry_two[stage] <= carry_two[stage - 1];
        out_matched <= matched;
        out_index   <= map_index;
        out_entry   <= fifo[fifo_read];
        out_q       <= map_point;
    end

endmodule
