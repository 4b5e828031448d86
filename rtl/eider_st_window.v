// Stereo pending window, 16 slots

module eider_st_window (
    input         clk,
    input         reset,
    input         scan_en,

    input         clear_position,
    output [3:0]  position,

    input         write,
    input  [19:0] write_cx,
    input  [19:0] write_cy,
    input  [11:0] write_line,
    input  [1:0]  write_count,
    input  [3:0]  write_partner,

    input         set_state,
    input  [3:0]  state_slot,
    input  [1:0]  state_value,

    input         set_link,
    input  [3:0]  link_slot,
    input  [1:0]  link_count,
    input  [3:0]  link_partner,

    input  [3:0]  read_slot,
    output [1:0]  read_state,
    output [1:0]  read_count,
    output [3:0]  read_partner,
    output [19:0] read_cx,
    output [19:0] read_cy,
    output [11:0] read_line,

    output [15:0] pending
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] PENDING = 2'd1;

    reg [3:0]    position_q;
    wire [31:0]  state_all;
    wire [31:0]  count_all;
    wire [63:0]  partner_all;
    wire [319:0] cx_all;
    wire [319:0] cy_all;
    wire [191:0] line_all;

    // Advance the write position with every new entry
    always @(posedge clk) begin
        if (reset || clear_position)
            position_q <= 4'd0;
        else if (write)
            position_q <= position_q + 4'd1;
    end

    genvar slot;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire       hit = write && position_q == slot;
            wire       data_clk;
            reg [1:0]  state;
            reg [1:0]  count;
            reg [3:0]  partner;
            reg [19:0] cx;
            reg [19:0] cy;
            reg [11:0] line;

            // Slot state and links on the free clock
            always @(posedge clk) begin
                if (reset)
                    state <= FREE;
                else if (hit)
                    state <= PENDING;
                else if (set_state && state_slot == slot)
                    state <= state_value;
            end

            always @(posedge clk) begin
                if (hit) begin
                    count <= write_count;
                    partner <= write_partner;
                end else if (set_link && link_slot == slot) begin
                    count <= link_count;
                    partner <= link_partner;
                end
            end

            // Slot data behind its own gate
            eider_clock_gate u_gate (
                .clk         (clk),
                .enable      (hit | reset),
                .test_enable (scan_en),
                .gclk        (data_clk)
            );

            always @(posedge data_clk) begin
                cx <= write_cx;
                cy <= write_cy;
                line <= write_line;
            end

            assign pending[slot] = state == PENDING;
            assign state_all[2 * slot +: 2] = state;
            assign count_all[2 * slot +: 2] = count;
            assign partner_all[4 * slot +: 4] = partner;
            assign cx_all[20 * slot +: 20] = cx;
            assign cy_all[20 * slot +: 20] = cy;
            assign line_all[12 * slot +: 12] = line;
        end
    endgenerate

    assign position = position_q;
    assign read_state = state_all[2 * read_slot +: 2];
    assign read_count = count_all[2 * read_slot +: 2];
    assign read_partner = partner_all[4 * read_slot +: 4];
    assign read_cx = cx_all[20 * read_slot +: 20];
    assign read_cy = cy_all[20 * read_slot +: 20];
    assign read_line = line_all[12 * read_slot +: 12];

endmodule
