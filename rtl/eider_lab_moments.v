// Labeler moment table and its update

module eider_lab_moments (
    input             clk,
    input             reset,
    input             scan_en,

    input             run_first,
    input             run_second,
    input             run_update,
    input             run_fresh,
    input      [5:0]  run_slot,
    input      [11:0] run_y,
    input      [21:0] run_sw,
    input      [33:0] run_swx,
    input      [45:0] run_swxx,
    input             run_taint,

    input             square_clear,
    input             square_step,

    input             merge,
    input      [5:0]  merge_source,
    input      [5:0]  merge_target,

    input             send_read,
    input      [5:0]  send_slot,
    output            send_granted,
    output    [255:0] word
);

    // Keep the square of the line
    reg [23:0] line_square;

    always @(posedge clk) begin
        if (reset || square_clear)
            line_square <= 24'd0;
        else if (square_step)
            line_square <= line_square + {11'd0, run_y, 1'b1};
    end

    // Form each product in halves, to be added in the next cycle
    // The first cycle forms y * sw and y * y * sw, the second y * swx.
    reg [39:0] y_low_product;
    reg [39:0] y_high_product;
    reg [33:0] square_low_product;
    reg [33:0] square_high_product;

    wire [33:0] y_operand = run_second ? run_swx : {12'd0, run_sw};

    wire product_gclk;

    eider_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (run_first | run_second | reset),
        .test_enable (scan_en),
        .gclk        (product_gclk)
    );

    always @(posedge product_gclk) begin
        y_low_product       <= run_y[5:0] * y_operand;
        y_high_product      <= run_y[11:6] * y_operand;
        square_low_product  <= line_square[11:0] * run_sw;
        square_high_product <= line_square[23:12] * run_sw;
    end

    wire [45:0] y_product      = {6'd0, y_low_product} + {y_high_product, 6'd0};
    wire [45:0] square_product = {12'd0, square_low_product} + {square_high_product, 12'd0};

    // Step an update through its stages
    reg        third_valid;
    reg        hold_valid;
    reg [5:0]  hold_target;
    reg        apply_valid;
    reg        apply_fresh;
    reg [5:0]  apply_slot;

    always @(posedge clk) begin
        if (reset) begin
            third_valid <= 1'b0;
            hold_valid  <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            third_valid <= run_second & run_update;
            hold_valid  <= merge;
            apply_valid <= third_valid | hold_valid;
        end
    end

    always @(posedge clk) begin
        if (merge)
            hold_target <= merge_target;
        if (run_second) begin
            apply_slot  <= run_slot;
            apply_fresh <= run_fresh;
        end
        if (hold_valid) begin
            apply_slot  <= hold_target;
            apply_fresh <= 1'b0;
        end
    end

    // Load the addend from a run or from the word of a merged slot
    reg [23:0] add_m00;
    reg [35:0] add_m10;
    reg [35:0] add_m01;
    reg [47:0] add_m20;
    reg [47:0] add_m11;
    reg [47:0] add_m02;
    reg        add_taint;

    wire addend_gclk;
    wire addend_m11_gclk;

    eider_clock_gate u_addend_gate (
        .clk         (clk),
        .enable      (run_second | hold_valid | reset),
        .test_enable (scan_en),
        .gclk        (addend_gclk)
    );

    eider_clock_gate u_addend_m11_gate (
        .clk         (clk),
        .enable      (third_valid | hold_valid | reset),
        .test_enable (scan_en),
        .gclk        (addend_m11_gclk)
    );

    always @(posedge addend_gclk) begin
        if (hold_valid) begin
            add_m00   <= word[23:0];
            add_m10   <= word[59:24];
            add_m01   <= word[95:60];
            add_m20   <= word[143:96];
            add_m02   <= word[239:192];
            add_taint <= word[240];
        end else begin
            add_m00   <= {2'd0, run_sw};
            add_m10   <= {2'd0, run_swx};
            add_m01   <= y_product[35:0];
            add_m20   <= {2'd0, run_swxx};
            add_m02   <= {2'd0, square_product};
            add_taint <= run_taint;
        end
    end

    always @(posedge addend_m11_gclk) begin
        if (hold_valid)
            add_m11 <= word[191:144];
        else
            add_m11 <= {2'd0, y_product};
    end

    // Add the addend to the stored word in the cycle after the read
    wire [255:0] base = apply_fresh ? 256'd0 : word;

    wire [24:0] sum_m00 = {1'b0, base[23:0]} + {1'b0, add_m00};
    wire [35:0] sum_m10 = base[59:24] + add_m10;
    wire [35:0] sum_m01 = base[95:60] + add_m01;
    wire [47:0] sum_m20 = base[143:96] + add_m20;
    wire [47:0] sum_m11 = base[191:144] + add_m11;
    wire [47:0] sum_m02 = base[239:192] + add_m02;

    // Taint the blob on a carry out of m00, and let its sums wrap unseen
    wire new_taint = base[240] | add_taint | sum_m00[24];

    wire [255:0] write_word = {15'd0, new_taint, sum_m02, sum_m11, sum_m20,
                               sum_m01, sum_m10, sum_m00[23:0]};

    // Give the port to the update first and to the sender in free cycles
    wire read_run    = third_valid & ~apply_fresh;
    wire read_source = merge;
    wire read_target = hold_valid;
    wire busy        = read_run | read_source | read_target | apply_valid;

    assign send_granted = send_read & ~busy;

    reg [5:0] address;

    always @(*) begin
        if (apply_valid)
            address = apply_slot;
        else if (read_target)
            address = hold_target;
        else if (read_source)
            address = merge_source;
        else if (read_run)
            address = apply_slot;
        else
            address = send_slot;
    end

    eider_sram_64x256 u_table (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (busy | send_read),
        .we    (apply_valid),
        .addr  (address),
        .wdata (write_word),
        .rdata (word)
    );

endmodule
