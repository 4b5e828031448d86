// Map and hash load port

module eider_load_port (
    input         clk,
    input         reset,
    input         scan_en,

    input  [63:0] ld_data,
    input         ld_valid,
    output        ld_ready,
    input         ld_first,
    input         ld_last,

    output        wr_valid,
    input         wr_ready,
    output        wr_table,
    output [9:0]  wr_addr,
    output [63:0] wr_data,

    output        ev_load_error,
    output        busy
);

    localparam OUTSIDE = 2'd0;
    localparam OPEN    = 2'd1;
    localparam DROP    = 2'd2;

    // Register the pins
    reg        ready_q;
    reg        beat_q;
    reg        first_q;
    reg        last_q;
    reg [63:0] data_q;

    wire accept = ld_valid & ld_ready;

    assign ld_ready = ready_q & ~reset;

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            beat_q  <= 1'b0;
        end else begin
            ready_q <= wr_ready;
            beat_q  <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            first_q <= ld_first;
            last_q  <= ld_last;
        end
    end

    wire data_clk;

    eider_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (accept | reset),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= ld_data;
    end

    // Track the command state
    reg [1:0]  state;
    reg        table_q;
    reg [9:0]  addr_q;
    reg [10:0] remaining;
    reg        stray;
    reg [1:0]  pending;

    wire        header     = beat_q & first_q;
    wire        data_beat  = beat_q & ~first_q;
    wire [10:0] count      = data_q[10:0];
    wire [9:0]  start      = data_q[41:32];
    wire        reserved   = data_q[63];
    wire        empty      = (count == 11'd0);
    wire        cut        = header & (state == OPEN);
    wire        last_word  = (remaining == 11'd1);

    // Classify the header
    wire header_fault = reserved | (empty & ~last_q) | (~empty & last_q);
    wire opens        = ~reserved & ~empty & ~last_q;

    // Count errors of this beat
    wire open_fault   = data_beat & (state == OPEN) & (last_word ? ~last_q : last_q);
    wire stray_fault  = data_beat & (state == OUTSIDE) & ~stray;
    wire [1:0] errors = {1'b0, header & header_fault}
                      + {1'b0, cut}
                      + {1'b0, open_fault}
                      + {1'b0, stray_fault};

    // Present data words to the write buffer
    assign wr_valid = data_beat & (state == OPEN);
    assign wr_table = table_q;
    assign wr_addr  = addr_q;
    assign wr_data  = data_q;

    always @(posedge clk) begin
        if (reset) begin
            state     <= OUTSIDE;
            stray     <= 1'b0;
            table_q   <= 1'b0;
            addr_q    <= 10'd0;
            remaining <= 11'd0;
        end else if (header) begin
            stray     <= 1'b0;
            table_q   <= data_q[62];
            addr_q    <= start;
            remaining <= count;
            if (opens)
                state <= OPEN;
            else if (last_q)
                state <= OUTSIDE;
            else
                state <= DROP;
        end else if (data_beat) begin
            case (state)
                OPEN: begin
                    addr_q    <= addr_q + 10'd1;
                    remaining <= remaining - 11'd1;
                    if (last_q)
                        state <= OUTSIDE;
                    else if (last_word)
                        state <= DROP;
                end
                DROP: begin
                    if (last_q)
                        state <= OUTSIDE;
                end
                default: begin
                    stray <= 1'b1;
                end
            endcase
        end
    end

    // Report one error a cycle
    always @(posedge clk) begin
        if (reset)
            pending <= 2'd0;
        else
            pending <= pending + errors - {1'b0, pending != 2'd0};
    end

    assign ev_load_error = (pending != 2'd0);
    assign busy          = (state != OUTSIDE);

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset && ({1'b0, pending} + {1'b0, errors} - {2'b0, pending != 2'd0} > 3'd3))
            $error("load port: error count overflow");
    end
`endif

endmodule
