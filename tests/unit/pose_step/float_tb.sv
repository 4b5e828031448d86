// Pose step float unit bench

module float_tb;

    localparam MAX_VECTORS = 8192;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    // Multiply-add unit, fed a new vector every cycle
    reg  [40:0] a = 41'd0;
    reg  [40:0] b = 41'd0;
    reg  [40:0] addend = 41'd0;
    reg         negate_product = 1'b0;
    wire [40:0] result;

    eider_pstep_mac u_mac (
        .clk            (clk),
        .a              (a),
        .b              (b),
        .negate_product (negate_product),
        .addend         (addend),
        .result         (result)
    );

    // Reciprocal unit, one operand at a time
    reg         reset = 1'b1;
    reg         begin_op = 1'b0;
    reg  [40:0] operand = 41'd0;
    wire        write;
    wire [4:0]  write_destination;
    wire [40:0] write_data;

    eider_pstep_reciprocal u_reciprocal (
        .clk               (clk),
        .data_clk          (clk),
        .reset             (reset),
        .begin_op          (begin_op),
        .operand           (operand),
        .destination       (5'd7),
        .write             (write),
        .write_destination (write_destination),
        .write_data        (write_data)
    );

    reg [179:0] mac_vectors [0:MAX_VECTORS-1];
    reg [87:0]  reciprocal_vectors [0:MAX_VECTORS-1];
    reg [15:0]  counts [0:1];

    integer mac_count;
    integer reciprocal_count;
    integer mac_errors = 0;
    integer reciprocal_errors = 0;
    integer n;
    integer passed;
    integer k;

    initial begin
        $readmemh("tests/cases/unit_pose_step/float_count.hex", counts);
        $readmemh("tests/cases/unit_pose_step/mac.hex", mac_vectors);
        $readmemh("tests/cases/unit_pose_step/reciprocal.hex", reciprocal_vectors);
        mac_count = {16'd0, counts[0]};
        reciprocal_count = {16'd0, counts[1]};
        $display("float_tb: %0d multiply-add and %0d reciprocal vectors", mac_count, reciprocal_count);

        // Operands a and b in cycle n, the addend in n + 2, the result in n + 5
        for (n = 0; n < mac_count + 5; n = n + 1) begin
            @(negedge clk);
            if (n < mac_count) begin
                a = mac_vectors[n][172:132];
                b = mac_vectors[n][128:88];
            end
            if (n >= 2 && n - 2 < mac_count) begin
                addend         = mac_vectors[n - 2][84:44];
                negate_product = mac_vectors[n - 2][176];
            end
            if (n >= 5) begin
                k = n - 5;
                if (result !== mac_vectors[k][40:0]) begin
                    mac_errors = mac_errors + 1;
                    if (mac_errors <= 10)
                        $display("float_tb: multiply-add %0d gives %h, model %h", k, result, mac_vectors[k][40:0]);
                end
            end
        end
        $display("float_tb: multiply-add done, %0d mismatches", mac_errors);

        @(negedge clk);
        reset = 1'b0;
        for (k = 0; k < reciprocal_count; k = k + 1) begin
            @(negedge clk);
            operand  = reciprocal_vectors[k][84:44];
            begin_op = 1'b1;
            @(negedge clk);
            begin_op = 1'b0;
            while (!write)
                @(negedge clk);
            if (write_data !== reciprocal_vectors[k][40:0] || write_destination !== 5'd7) begin
                reciprocal_errors = reciprocal_errors + 1;
                if (reciprocal_errors <= 10)
                    $display("float_tb: reciprocal of %h gives %h, model %h", operand, write_data,
                             reciprocal_vectors[k][40:0]);
            end
            @(negedge clk);
        end
        $display("float_tb: reciprocal done, %0d mismatches", reciprocal_errors);

        passed = 0;
        if (mac_errors == 0)
            passed = passed + 1;
        if (reciprocal_errors == 0)
            passed = passed + 1;
        $display("%0d passed, %0d failed", passed, 2 - passed);
        $finish;
    end

endmodule
