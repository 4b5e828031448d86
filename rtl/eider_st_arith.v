// Stereo blob and pair arithmetic

module eider_st_arith (
    input         clk,
    input         reset,
    input         scan_en,

    input         blob_start,
    input         pair_start,
    output        done,
    output        accept,

    input  [23:0] m00,
    input  [35:0] m10,
    input  [35:0] m01,
    input  [47:0] m20,
    input  [47:0] m11,
    input  [47:0] m02,
    input  [23:0] min_weight,
    input  [15:0] ecc_limit,

    input  [19:0] pair_cxl,
    input  [19:0] pair_cyl,
    input  [19:0] pair_cxr,
    input  [19:0] cal_cx,
    input  [19:0] cal_cy,
    input  [23:0] cal_fb,
    input  [15:0] cal_kf,

    output [19:0] cx,
    output [19:0] cy,
    output [19:0] target_x,
    output [19:0] target_y,
    output [19:0] target_z
);

    // Program steps
    localparam [4:0] B_CHECK = 5'd0;
    localparam [4:0] B_TEMP  = 5'd16;
    localparam [4:0] B_TEST  = 5'd17;
    localparam [4:0] B_END   = 5'd20;
    localparam [4:0] P_CHECK = 5'd24;
    localparam [4:0] P_DIV   = 5'd25;
    localparam [4:0] P_KF    = 5'd26;
    localparam [4:0] P_X     = 5'd27;
    localparam [4:0] P_Y     = 5'd28;
    localparam [4:0] P_END   = 5'd29;

    // Operand sources
    localparam [3:0] A_M20    = 4'd0;
    localparam [3:0] A_M02    = 4'd1;
    localparam [3:0] A_M10    = 4'd2;
    localparam [3:0] A_M01    = 4'd3;
    localparam [3:0] A_M11    = 4'd4;
    localparam [3:0] A_TEMP   = 4'd5;
    localparam [3:0] A_DIFF16 = 4'd6;
    localparam [3:0] A_CM18   = 4'd7;
    localparam [3:0] A_ECC    = 4'd8;
    localparam [3:0] A_KF     = 4'd9;

    localparam [3:0] B_M00   = 4'd0;
    localparam [3:0] B_M10LO = 4'd1;
    localparam [3:0] B_M10HI = 4'd2;
    localparam [3:0] B_M01LO = 4'd3;
    localparam [3:0] B_M01HI = 4'd4;
    localparam [3:0] B_SUM   = 4'd5;
    localparam [3:0] B_DIFF  = 4'd6;
    localparam [3:0] B_CM    = 4'd7;
    localparam [3:0] B_Z     = 4'd8;
    localparam [3:0] B_U     = 4'd9;
    localparam [3:0] B_V     = 4'd10;

    // Accumulator operations and stores
    localparam [2:0] OP_NONE     = 3'd0;
    localparam [2:0] OP_LOAD     = 3'd1;
    localparam [2:0] OP_LOAD_NEG = 3'd2;
    localparam [2:0] OP_ADD      = 3'd3;
    localparam [2:0] OP_SUB      = 3'd4;
    localparam [2:0] OP_TEMP     = 3'd5;

    localparam [2:0] ST_NONE  = 3'd0;
    localparam [2:0] ST_SCALE = 3'd1;
    localparam [2:0] ST_A     = 3'd2;
    localparam [2:0] ST_B     = 3'd3;
    localparam [2:0] ST_C     = 3'd4;
    localparam [2:0] ST_X     = 3'd5;
    localparam [2:0] ST_Y     = 3'd6;

    reg        active;
    reg        pair_mode;
    reg [4:0]  step;
    reg        done_q;
    reg        accept_q;
    reg [1:0]  centroid_phase;

    reg [73:0] acc;
    reg [39:0] temp;
    reg [5:0]  scale_q;
    reg        zero_q;
    reg [23:0] a_q;
    reg [23:0] b_q;
    reg [23:0] cm_q;
    reg [19:0] cx_q;
    reg [19:0] cy_q;
    reg [19:0] x_q;
    reg [19:0] y_q;
    reg        x_ok;
    reg        y_ok;

    // Pass tags, one stage for each multiplier register and one for the store
    reg        v1;
    reg        v2;
    reg        v3;
    reg        v4;
    reg [2:0]  op1;
    reg [2:0]  op2;
    reg [2:0]  op3;
    reg        sh1;
    reg        sh2;
    reg        sh3;
    reg [2:0]  st1;
    reg [2:0]  st2;
    reg [2:0]  st3;
    reg [2:0]  st4;

    wire idle = !(v1 | v2 | v3 | v4);

    wire        div_done;
    wire [19:0] quotient;

    // Derived operands
    wire [23:0] sum = a_q + b_q;
    wire [23:0] diff = (a_q >= b_q) ? a_q - b_q : b_q - a_q;
    wire [19:0] disparity = pair_cxl - pair_cxr;
    wire [20:0] u_signed = {1'b0, pair_cxl} - {1'b0, cal_cx};
    wire [20:0] v_signed = {1'b0, pair_cyl} - {1'b0, cal_cy};
    wire [19:0] u_abs = u_signed[20] ? 20'd0 - u_signed[19:0] : u_signed[19:0];
    wire [19:0] v_abs = v_signed[20] ? 20'd0 - v_signed[19:0] : v_signed[19:0];

    wire weight_low = (m00 == 24'd0) || (m00 < min_weight);

    // Z reaches 2^19 exactly when CAL_FB >= d * 2^11
    wire range_high = {7'd0, cal_fb[23:11]} >= disparity;

    // Program table: issue, A source, B source, operation, shift by 24, store
    reg [15:0] micro;

    always @(*) begin
        case (step)
            // A + B
            5'd1:    micro = {1'b1, A_M20,    B_M00,   OP_LOAD, 1'b0, ST_NONE};
            5'd2:    micro = {1'b1, A_M02,    B_M00,   OP_ADD,  1'b0, ST_NONE};
            5'd3:    micro = {1'b1, A_M10,    B_M10LO, OP_SUB,  1'b0, ST_NONE};
            5'd4:    micro = {1'b1, A_M10,    B_M10HI, OP_SUB,  1'b1, ST_NONE};
            5'd5:    micro = {1'b1, A_M01,    B_M01LO, OP_SUB,  1'b0, ST_NONE};
            5'd6:    micro = {1'b1, A_M01,    B_M01HI, OP_SUB,  1'b1, ST_SCALE};

            // A, B and C, each scaled as it is stored
            5'd7:    micro = {1'b1, A_M20,    B_M00,   OP_LOAD, 1'b0, ST_NONE};
            5'd8:    micro = {1'b1, A_M10,    B_M10LO, OP_SUB,  1'b0, ST_NONE};
            5'd9:    micro = {1'b1, A_M10,    B_M10HI, OP_SUB,  1'b1, ST_A};
            5'd10:   micro = {1'b1, A_M02,    B_M00,   OP_LOAD, 1'b0, ST_NONE};
            5'd11:   micro = {1'b1, A_M01,    B_M01LO, OP_SUB,  1'b0, ST_NONE};
            5'd12:   micro = {1'b1, A_M01,    B_M01HI, OP_SUB,  1'b1, ST_B};
            5'd13:   micro = {1'b1, A_M11,    B_M00,   OP_LOAD, 1'b0, ST_NONE};
            5'd14:   micro = {1'b1, A_M10,    B_M01LO, OP_SUB,  1'b0, ST_NONE};
            5'd15:   micro = {1'b1, A_M10,    B_M01HI, OP_SUB,  1'b1, ST_C};

            // ECC_LIMIT * (a + b)^2 - ((a - b)^2 + 4 c^2) * 2^16
            B_TEMP:  micro = {1'b1, A_ECC,    B_SUM,   OP_TEMP, 1'b0, ST_NONE};
            B_TEST:  micro = {1'b1, A_TEMP,   B_SUM,   OP_LOAD, 1'b0, ST_NONE};
            5'd18:   micro = {1'b1, A_DIFF16, B_DIFF,  OP_SUB,  1'b0, ST_NONE};
            5'd19:   micro = {1'b1, A_CM18,   B_CM,    OP_SUB,  1'b0, ST_NONE};

            // CAL_KF * Z, then times u and v
            P_KF:    micro = {1'b1, A_KF,     B_Z,     OP_TEMP, 1'b0, ST_NONE};
            P_X:     micro = {1'b1, A_TEMP,   B_U,     u_signed[20] ? OP_LOAD_NEG : OP_LOAD, 1'b0, ST_X};
            P_Y:     micro = {1'b1, A_TEMP,   B_V,     v_signed[20] ? OP_LOAD_NEG : OP_LOAD, 1'b0, ST_Y};

            default: micro = 16'd0;
        endcase
    end

    wire [3:0] sel_a = micro[14:11];
    wire [3:0] sel_b = micro[10:7];
    wire [2:0] op = micro[6:4];
    wire       sh = micro[3];
    wire [2:0] store = micro[2:0];

    // Wait for the pipeline where a pass reads an earlier result
    wire needs_idle = step == B_TEMP || step == B_TEST || step == P_X;
    wire issue = micro[15] && (idle || !needs_idle);

    reg advance;
    reg finish;
    reg finish_accept;

    always @(*) begin
        advance = idle || !needs_idle;
        finish = 1'b0;
        finish_accept = 1'b0;
        case (step)
            B_CHECK: begin
                finish = weight_low;
            end
            B_END: begin
                advance = 1'b0;
                finish = idle && centroid_phase == 2'd3;
                finish_accept = !zero_q && !acc[73];
            end
            P_CHECK: begin
                finish = range_high;
            end
            P_DIV: begin
                advance = div_done;
            end
            P_END: begin
                advance = 1'b0;
                finish = idle;
                finish_accept = x_ok && y_ok;
            end
            5'd21, 5'd22, 5'd23, 5'd30, 5'd31: begin
                advance = 1'b0;
                finish = 1'b1;
            end
            default: begin
            end
        endcase
    end

    // Run the program
    wire blob_go = active && step == B_CHECK && !weight_low;
    wire pair_go = active && step == P_CHECK && !range_high;
    wire centroid_next = centroid_phase == 2'd1 && div_done;

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            pair_mode <= 1'b0;
            step <= B_CHECK;
            done_q <= 1'b0;
            accept_q <= 1'b0;
            centroid_phase <= 2'd0;
        end else begin
            done_q <= 1'b0;
            if (blob_start) begin
                active <= 1'b1;
                pair_mode <= 1'b0;
                step <= B_CHECK;
            end else if (pair_start) begin
                active <= 1'b1;
                pair_mode <= 1'b1;
                step <= P_CHECK;
            end else if (active) begin
                if (finish) begin
                    active <= 1'b0;
                    done_q <= 1'b1;
                    accept_q <= finish_accept;
                end else if (advance) begin
                    step <= step + 5'd1;
                end
            end

            if (blob_start || pair_start)
                centroid_phase <= 2'd0;
            else if (blob_go)
                centroid_phase <= 2'd1;
            else if (div_done && (centroid_phase == 2'd1 || centroid_phase == 2'd2))
                centroid_phase <= centroid_phase + 2'd1;
        end
    end

    // Pipeline the pass tags
    always @(posedge clk) begin
        if (reset) begin
            v1 <= 1'b0;
            v2 <= 1'b0;
            v3 <= 1'b0;
            v4 <= 1'b0;
        end else begin
            v1 <= issue && active;
            v2 <= v1;
            v3 <= v2;
            v4 <= v3 && st3 != ST_NONE;
        end
    end

    always @(posedge clk) begin
        op1 <= op;
        sh1 <= sh;
        st1 <= store;
        op2 <= op1;
        sh2 <= sh1;
        st2 <= st1;
        op3 <= op2;
        sh3 <= sh2;
        st3 <= st2;
        st4 <= st3;
    end

    // Select the operands
    reg [47:0] op_a;
    reg [23:0] op_b;

    always @(*) begin
        case (sel_a)
            A_M20:    op_a = m20;
            A_M02:    op_a = m02;
            A_M10:    op_a = {12'd0, m10};
            A_M01:    op_a = {12'd0, m01};
            A_M11:    op_a = m11;
            A_TEMP:   op_a = {8'd0, temp};
            A_DIFF16: op_a = {8'd0, diff, 16'd0};
            A_CM18:   op_a = {6'd0, cm_q, 18'd0};
            A_ECC:    op_a = {32'd0, ecc_limit};
            A_KF:     op_a = {32'd0, cal_kf};
            default:  op_a = 48'd0;
        endcase
        case (sel_b)
            B_M00:   op_b = m00;
            B_M10LO: op_b = m10[23:0];
            B_M10HI: op_b = {12'd0, m10[35:24]};
            B_M01LO: op_b = m01[23:0];
            B_M01HI: op_b = {12'd0, m01[35:24]};
            B_SUM:   op_b = sum;
            B_DIFF:  op_b = diff;
            B_CM:    op_b = cm_q;
            B_Z:     op_b = {4'd0, quotient};
            B_U:     op_b = {4'd0, u_abs};
            B_V:     op_b = {4'd0, v_abs};
            default: op_b = 24'd0;
        endcase
    end

    // Multiply
    wire        mul_clk;
    wire [71:0] product;

    eider_clock_gate u_gate_mul (
        .clk         (clk),
        .enable      ((issue && active) | v1 | v2 | reset),
        .test_enable (scan_en),
        .gclk        (mul_clk)
    );

    eider_st_mul u_mul (
        .clk     (mul_clk),
        .op_a    (op_a),
        .op_b    (op_b),
        .product (product)
    );

    // Accumulate
    wire        acc_write = v3 && op3 != OP_NONE && op3 != OP_TEMP;
    wire        temp_write = v3 && op3 == OP_TEMP;
    wire [73:0] addend = sh3 ? {product[49:0], 24'd0} : {2'd0, product};
    wire        subtract = op3 == OP_SUB || op3 == OP_LOAD_NEG;
    wire [73:0] base = (op3 == OP_LOAD || op3 == OP_LOAD_NEG) ? 74'd0 : acc;
    wire [73:0] acc_next = base + (subtract ? ~addend : addend) + {73'd0, subtract};

    wire acc_clk;
    wire temp_clk;

    eider_clock_gate u_gate_acc (
        .clk         (clk),
        .enable      (acc_write | reset),
        .test_enable (scan_en),
        .gclk        (acc_clk)
    );

    eider_clock_gate u_gate_temp (
        .clk         (clk),
        .enable      (temp_write | reset),
        .test_enable (scan_en),
        .gclk        (temp_clk)
    );

    always @(posedge acc_clk) begin
        acc <= acc_next;
    end

    always @(posedge temp_clk) begin
        temp <= product[39:0];
    end

    // Find the scale of A + B
    integer   bit_index;
    reg [5:0] scale;

    always @(*) begin
        scale = 6'd0;
        for (bit_index = 24; bit_index < 73; bit_index = bit_index + 1)
            if (acc[bit_index])
                scale = bit_index[5:0] - 6'd23;
    end

    wire [73:0] shifted = $signed(acc) >>> scale_q;
    wire [23:0] c_value = shifted[23:0];
    wire [23:0] c_abs = c_value[23] ? 24'd0 - c_value : c_value;
    wire        range_fits = acc[73:51] == {23{acc[73]}};

    // Store the results
    wire scale_clk;
    wire a_clk;
    wire b_clk;
    wire cm_clk;
    wire x_clk;
    wire y_clk;

    eider_clock_gate u_gate_scale (
        .clk         (clk),
        .enable      ((v4 && st4 == ST_SCALE) | reset),
        .test_enable (scan_en),
        .gclk        (scale_clk)
    );

    eider_clock_gate u_gate_a (
        .clk         (clk),
        .enable      ((v4 && st4 == ST_A) | reset),
        .test_enable (scan_en),
        .gclk        (a_clk)
    );

    eider_clock_gate u_gate_b (
        .clk         (clk),
        .enable      ((v4 && st4 == ST_B) | reset),
        .test_enable (scan_en),
        .gclk        (b_clk)
    );

    eider_clock_gate u_gate_cm (
        .clk         (clk),
        .enable      ((v4 && st4 == ST_C) | reset),
        .test_enable (scan_en),
        .gclk        (cm_clk)
    );

    eider_clock_gate u_gate_x (
        .clk         (clk),
        .enable      ((v4 && st4 == ST_X) | reset),
        .test_enable (scan_en),
        .gclk        (x_clk)
    );

    eider_clock_gate u_gate_y (
        .clk         (clk),
        .enable      ((v4 && st4 == ST_Y) | reset),
        .test_enable (scan_en),
        .gclk        (y_clk)
    );

    always @(posedge scale_clk) begin
        scale_q <= scale;
        zero_q <= acc == 74'd0;
    end

    always @(posedge a_clk) begin
        a_q <= shifted[23:0];
    end

    always @(posedge b_clk) begin
        b_q <= shifted[23:0];
    end

    always @(posedge cm_clk) begin
        cm_q <= c_abs;
    end

    always @(posedge x_clk) begin
        x_q <= acc[51:32];
        x_ok <= range_fits;
    end

    always @(posedge y_clk) begin
        y_q <= acc[51:32];
        y_ok <= range_fits;
    end

    // Divide
    wire        div_start = blob_go || centroid_next || pair_go;
    wire [43:0] dividend = pair_mode ? {12'd0, cal_fb, 8'd0} :
                           centroid_next ? {m01, 8'd0} : {m10, 8'd0};
    wire [23:0] divisor = pair_mode ? {4'd0, disparity} : m00;

    eider_st_div u_div (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .start    (div_start),
        .dividend (dividend),
        .divisor  (divisor),
        .done     (div_done),
        .quotient (quotient)
    );

    wire cx_clk;
    wire cy_clk;

    eider_clock_gate u_gate_cx (
        .clk         (clk),
        .enable      ((div_done && centroid_phase == 2'd1) | reset),
        .test_enable (scan_en),
        .gclk        (cx_clk)
    );

    eider_clock_gate u_gate_cy (
        .clk         (clk),
        .enable      ((div_done && centroid_phase == 2'd2) | reset),
        .test_enable (scan_en),
        .gclk        (cy_clk)
    );

    always @(posedge cx_clk) begin
        cx_q <= quotient;
    end

    always @(posedge cy_clk) begin
        cy_q <= quotient;
    end

    assign done = done_q;
    assign accept = accept_q;
    assign cx = cx_q;
    assign cy = cy_q;
    assign target_x = x_q;
    assign target_y = y_q;
    assign target_z = quotient;

endmodule
