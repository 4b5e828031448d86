// Pose lane bench

`timescale 1ns / 1ps

module lane_tb;

    localparam int GROUPS = 48;
    localparam int PAIRS  = 8;

    string case_dir;

    logic [233:0] pose_table   [0:GROUPS - 1];
    logic [127:0] pair_table   [0:GROUPS * PAIRS - 1];
    logic [168:0] expect_table [0:GROUPS * PAIRS * 4 - 1];

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    logic         take = 1'b0;
    logic [59:0]  p = 60'd0;
    logic [59:0]  q = 60'd0;
    logic [161:0] rotation = 162'd0;
    logic [71:0]  translation = 72'd0;
    wire  [8:4]   stage_valid;
    wire  [41:0]  product_square;
    wire  [41:0]  product_cross;
    wire  [41:0]  product_pair;
    wire  [20:0]  point;
    wire  [21:0]  residual;

    eider_pose_lane dut (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .flush          (1'b0),
        .take           (take),
        .p              (p),
        .q              (q),
        .rotation       (rotation),
        .translation    (translation),
        .stage_valid    (stage_valid),
        .product_square (product_square),
        .product_cross  (product_cross),
        .product_pair   (product_pair),
        .point          (point),
        .residual       (residual)
    );

    // Expected outputs, queued in the order of the pairs taken
    int taken = 0;
    int checked = 0;
    int errors = 0;

    task automatic compare(input int index, input int offset);
        logic [168:0] want;
        want = expect_table[4 * index + offset];
        if (product_square != want[41:0] || product_cross != want[83:42]
            || (offset == 0 && product_pair != want[125:84])
            || (offset > 0 && (point != want[146:126] || residual != want[168:147]))) begin
            errors++;
            if (errors <= 10)
                $display("FAIL pair %0d, cycle c + %0d: square %h cross %h pair %h point %h residual %h, model %h",
                         index, offset + 4, product_square, product_cross, product_pair, point, residual, want);
        end
    endtask

    // Shift the pair index along with the stage bits
    int load_index [0:8];

    always @(posedge clk) begin
        if (take)
            load_index[0] <= taken;
        for (int n = 1; n <= 8; n++)
            load_index[n] <= load_index[n - 1];
    end

    // Check each pair in the cycles whose stage bit it holds
    always @(negedge clk) begin
        if (!reset) begin
            for (int n = 4; n <= 7; n++) begin
                if (stage_valid[n]) begin
                    compare(load_index[n], n - 4);
                    if (n == 7)
                        checked++;
                end
            end
        end
    end

    initial begin
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases/unit_pose/lane";
        $display("reading lane cases from %s", case_dir);
        $readmemh({case_dir, "/lane_pose.hex"}, pose_table);
        $readmemh({case_dir, "/lane_pair.hex"}, pair_table);
        $readmemh({case_dir, "/lane_expect.hex"}, expect_table);

        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Hold each group's pose while its pairs are in flight, four cycles apart at least
        for (int g = 0; g < GROUPS; g++) begin
            @(negedge clk);
            rotation    = pose_table[g][161:0];
            translation = pose_table[g][233:162];
            for (int k = 0; k < PAIRS; k++) begin
                logic [127:0] word;
                word = pair_table[g * PAIRS + k];
                take = 1'b1;
                p    = word[59:0];
                q    = word[119:60];
                @(negedge clk);
                take = 1'b0;
                taken++;
                repeat (3 + word[127:120]) @(negedge clk);
            end
            repeat (9) @(negedge clk);
            if (g % 12 == 11)
                $display("lane: %0d groups done, %0d pairs checked", g + 1, checked);
        end

        $display("lane: %0d pairs checked, %0d errors", checked, errors);
        if (checked == GROUPS * PAIRS && errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        if (errors != 0 || checked != GROUPS * PAIRS)
            $fatal(1, "pose lane bench failed");
        $finish;
    end

endmodule
