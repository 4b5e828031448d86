// Pose solver solve step

module eider_pose_step (
    input          clk,
    input          reset,
    input          scan_en,
    input          start,
    input          last,
    input  [831:0] sums,
    input  [4:0]   pivot_shift,
    input  [161:0] r_in,
    input  [71:0]  t_in,
    output reg     done,
    output [161:0] r_out,
    output [71:0]  t_out,
    output reg     pivot_fail
);

    localparam [7:0] FINAL_COUNT = 8'd206;
    localparam       REGISTERS   = 21;

    localparam [1:0] KIND_MAC        = 2'd1;
    localparam [1:0] KIND_RECIPROCAL = 2'd2;
    localparam [1:0] KIND_ORDER      = 2'd3;

    localparam [5:0] CODE_ZERO  = 6'd28;
    localparam [5:0] CODE_ONE   = 6'd29;
    localparam [5:0] CODE_HALF  = 6'd30;
    localparam [5:0] CODE_NHALF = 6'd31;

    localparam [40:0] FLOAT_ONE  = {1'b0, 9'd255, 31'd0};
    localparam [40:0] FLOAT_HALF = {1'b0, 9'd254, 31'd0};

    // Step through the program
    reg        busy;
    reg [7:0]  count;
    reg [31:0] instruction;

    wire [31:0] rom_word;
    wire        accept = start & ~busy;
    wire        finish = busy & (count == FINAL_COUNT);

    eider_pstep_rom u_rom (
        .address (busy ? count + 8'd1 : 8'd0),
        .word    (rom_word)
    );

    always @(posedge clk) begin
        if (reset) begin
            busy        <= 1'b0;
            count       <= 8'd0;
            instruction <= 32'd0;
            done        <= 1'b0;
        end else begin
            done <= finish;
            if (accept) begin
                busy        <= 1'b1;
                count       <= 8'd0;
                instruction <= rom_word;
            end else if (busy) begin
                busy        <= ~finish;
                count       <= count + 8'd1;
                instruction <= finish ? 32'd0 : rom_word;
            end
        end
    end

    // Split the instruction
    wire [1:0] read_kind     = instruction[1:0];
    wire [5:0] read_dest     = instruction[7:2];
    wire [5:0] read_a        = instruction[13:8];
    wire [5:0] read_b        = instruction[19:14];
    wire [6:0] read_c        = instruction[26:20];
    wire       read_negate_c = instruction[27];
    wire       read_negate_p = instruction[28];
    wire [2:0] read_out      = instruction[31:29];

    // Pipe the control fields
    reg [1:0] kind   [1:6];
    reg [5:0] dest   [1:6];
    reg [2:0] out    [1:8];
    reg [6:0] c_code [1:3];
    reg       negate_c [1:3];
    reg       negate_p [1:3];
    integer   s;

    always @(posedge clk) begin
        if (reset) begin
            for (s = 1; s <= 6; s = s + 1) begin
                kind[s] <= 2'd0;
                dest[s] <= 6'd0;
            end
            for (s = 1; s <= 8; s = s + 1)
                out[s] <= 3'd0;
            for (s = 1; s <= 3; s = s + 1) begin
                c_code[s]   <= 7'd0;
                negate_c[s] <= 1'b0;
                negate_p[s] <= 1'b0;
            end
        end else begin
            kind[1]     <= read_kind;
            dest[1]     <= read_dest;
            out[1]      <= read_out;
            c_code[1]   <= read_c;
            negate_c[1] <= read_negate_c;
            negate_p[1] <= read_negate_p;
            for (s = 2; s <= 6; s = s + 1) begin
                kind[s] <= kind[s - 1];
                dest[s] <= dest[s - 1];
            end
            for (s = 2; s <= 8; s = s + 1)
                out[s] <= out[s - 1];
            for (s = 2; s <= 3; s = s + 1) begin
                c_code[s]   <= c_code[s - 1];
                negate_c[s] <= negate_c[s - 1];
                negate_p[s] <= negate_p[s - 1];
            end
        end
    end

    // Choose the axis order
    reg [2:0] order_flags;

    wire [1:0] smallest = (order_flags[0] & order_flags[1]) ? 2'd0
                        : (~order_flags[0] & order_flags[2]) ? 2'd1 : 2'd2;
    wire [1:0] first    = (smallest == 2'd2) ? 2'd0 : smallest + 2'd1;

    // Map group g, index v to register 3g + (first + v) mod 3
    function [4:0] physical;
        input [5:0] code;
        input [1:0] first_axis;
        reg   [2:0] axis;
        begin
            if (code[5]) begin
                axis = {1'b0, first_axis} + {1'b0, code[1:0]};
                if (axis >= 3'd3)
                    axis = axis - 3'd3;
                physical = 5'd3 * {2'b00, code[4:2]} + {2'b00, axis};
            end else begin
                physical = code[4:0];
            end
        end
    endfunction

    // Hold the register file, one clock gate a word
    wire [41*REGISTERS-1:0] bank;
    wire [REGISTERS-1:0]    write_enable;
    wire [40:0]             write_data;

    genvar w;

    generate
        for (w = 0; w < REGISTERS; w = w + 1) begin : g_word
            wire       word_clk;
            reg [40:0] word;

            eider_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable[w] | reset),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk)
                word <= write_data;

            assign bank[41 * w +: 41] = word;
        end
    endgenerate

    // Read a register or a constant
    wire [41*32-1:0] bank_padded = {{(32 - REGISTERS) * 41{1'b0}}, bank};

    function [40:0] read_port;
        input [5:0]       code;
        input [1:0]       first_axis;
        input [41*32-1:0] words;
        input             last_step;
        begin
            if (code == CODE_ZERO)
                read_port = 41'd0;
            else if (code == CODE_ONE)
                read_port = FLOAT_ONE;
            else if (code == CODE_HALF)
                read_port = last_step ? FLOAT_HALF : 41'd0;
            else if (code == CODE_NHALF)
                read_port = last_step ? {1'b1, FLOAT_HALF[39:0]} : 41'd0;
            else
                read_port = words[41 * physical(code, first_axis) +: 41];
        end
    endfunction

    // Clock the data registers while a step runs
    wire data_clk;

    eider_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (busy | reset),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    // Read operands a and b
    reg [40:0] operand_a;
    reg [40:0] operand_b;

    always @(posedge data_clk) begin
        operand_a <= read_port(read_a, first, bank_padded, last);
        operand_b <= read_port(read_b, first, bank_padded, last);
    end

    // Compare, and check the pivot floor
    function less;
        input [40:0] x;
        input [40:0] y;
        begin
            if (x[40] != y[40])
                less = x[40];
            else if (!x[40])
                less = x[39:0] < y[39:0];
            else
                less = x[39:0] > y[39:0];
        end
    endfunction

    wire [8:0]  reference_exponent = operand_a[39:31];
    wire        floor_zero         = reference_exponent <= {4'b0000, pivot_shift};
    wire [40:0] pivot_floor        = floor_zero ? 41'd0
                                   : {operand_a[40], reference_exponent - {4'b0000, pivot_shift}, operand_a[30:0]};
    wire        ordering           = kind[1] == KIND_ORDER;
    wire        compared           = ordering ? less(operand_a, operand_b) : less(operand_b, pivot_floor);
    wire        pivot_positive     = ~operand_b[40] & (operand_b[39:31] != 9'd0);
    wire        pivot_low          = (kind[1] == KIND_RECIPROCAL) & (~pivot_positive | compared);
    reg         fail_seen;

    always @(posedge clk) begin
        if (reset) begin
            order_flags <= 3'd0;
            fail_seen   <= 1'b0;
        end else begin
            if (ordering)
                order_flags[dest[1][1:0]] <= compared;
            if (accept)
                fail_seen <= 1'b0;
            else if (pivot_low)
                fail_seen <= 1'b1;
        end
    end

    // Divide
    wire        reciprocal_write;
    wire [4:0]  reciprocal_dest;
    wire [40:0] reciprocal_data;

    eider_pstep_reciprocal u_reciprocal (
        .clk               (clk),
        .data_clk          (data_clk),
        .reset             (reset),
        .begin_op          (kind[1] == KIND_RECIPROCAL),
        .operand           (operand_b),
        .destination       (dest[1][4:0]),
        .write             (reciprocal_write),
        .write_destination (reciprocal_dest),
        .write_data        (reciprocal_data)
    );

    // Convert an input, or read operand c
    wire [40:0] converted;

    eider_pstep_convert u_convert (
        .clk    (data_clk),
        .source (c_code[2][4:0]),
        .sums   (sums),
        .r_in   (r_in),
        .value  (converted)
    );

    wire [40:0] c_value = c_code[3][6] ? converted : read_port(c_code[3][5:0], first, bank_padded, last);
    wire [40:0] addend  = (negate_c[3] && c_value[39:31] != 9'd0) ? {~c_value[40], c_value[39:0]} : c_value;

    // Multiply and add
    wire [40:0] mac_result;

    eider_pstep_mac u_mac (
        .clk            (data_clk),
        .a              (operand_a),
        .b              (operand_b),
        .negate_product (negate_p[3]),
        .addend         (addend),
        .result         (mac_result)
    );

    // Write the result back
    wire       mac_write = (kind[6] == KIND_MAC) & (out[6] == 3'd0);
    wire [4:0] mac_dest  = physical(dest[6], first);

    genvar e;

    generate
        for (e = 0; e < REGISTERS; e = e + 1) begin : g_enable
            assign write_enable[e] = (mac_write & (mac_dest == e)) | (reciprocal_write & (reciprocal_dest == e));
        end
    endgenerate

    assign write_data = reciprocal_write ? reciprocal_data : mac_result;

    // Convert the outputs to fixed point
    reg [40:0] out_value;

    always @(posedge data_clk)
        out_value <= mac_result;

    wire [1:0]  t_index = out[8][1:0];
    wire [23:0] t_base  = (t_index == 2'd2) ? t_in[71:48] : (t_index == 2'd1) ? t_in[47:24] : t_in[23:0];
    wire [17:0] rotation_fixed;
    wire [23:0] translation_fixed;

    eider_pstep_output u_output (
        .clk               (data_clk),
        .value             (out_value),
        .translation       (out[7][2]),
        .t_base            (t_base),
        .rotation_fixed    (rotation_fixed),
        .translation_fixed (translation_fixed)
    );

    // Shift the outputs in, in program order
    wire rotation_shift    = out[8] == 3'd1;
    wire translation_shift = out[8][2];
    wire rotation_clk;
    wire translation_clk;

    eider_clock_gate u_rotation_gate (
        .clk         (clk),
        .enable      (rotation_shift | reset),
        .test_enable (scan_en),
        .gclk        (rotation_clk)
    );

    eider_clock_gate u_translation_gate (
        .clk         (clk),
        .enable      (translation_shift | reset),
        .test_enable (scan_en),
        .gclk        (translation_clk)
    );

    reg [161:0] rotation_stage;
    reg [71:0]  translation_stage;

    always @(posedge rotation_clk)
        rotation_stage <= {rotation_fixed, rotation_stage[161:18]};

    always @(posedge translation_clk)
        translation_stage <= {translation_fixed, translation_stage[71:24]};

    // Load the outputs with done
    wire result_clk;

    eider_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (finish | reset),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    reg [161:0] rotation_result;
    reg [71:0]  translation_result;

    always @(posedge result_clk) begin
        rotation_result    <= rotation_stage;
        translation_result <= translation_stage;
    end

    assign r_out = rotation_result;
    assign t_out = translation_result;

    always @(posedge clk) begin
        if (reset)
            pivot_fail <= 1'b0;
        else if (finish)
            pivot_fail <= fail_seen;
    end

endmodule
