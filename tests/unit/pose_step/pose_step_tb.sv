// Pose step unit bench

module pose_step_tb;

    localparam MAX_CASES = 128;

    reg          clk = 1'b0;
    reg          reset = 1'b1;
    reg          start = 1'b0;
    reg          last = 1'b0;
    reg  [831:0] sums = 832'd0;
    reg  [4:0]   pivot_shift = 5'd0;
    reg  [161:0] r_in = 162'd0;
    reg  [71:0]  t_in = 72'd0;
    wire         done;
    wire [161:0] r_out;
    wire [71:0]  t_out;
    wire         pivot_fail;

    always #0.5 clk = ~clk;

    eider_pose_step dut (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .start       (start),
        .last        (last),
        .sums        (sums),
        .pivot_shift (pivot_shift),
        .r_in        (r_in),
        .t_in        (t_in),
        .done        (done),
        .r_out       (r_out),
        .t_out       (t_out),
        .pivot_fail  (pivot_fail)
    );

    // Cases from the model
    reg [831:0] case_sums   [0:MAX_CASES-1];
    reg [239:0] case_inputs [0:MAX_CASES-1];
    reg [234:0] case_expect [0:MAX_CASES-1];
    reg [15:0]  case_count  [0:1];

    integer cases;
    integer step_cycles;
    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    integer started_at;
    integer done_at;
    integer done_pulses = 0;
    reg     checking_hold = 1'b0;
    reg [234:0] held;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Outputs must hold from one done to the next
    always @(posedge clk) begin
        if (done)
            done_pulses <= done_pulses + 1;
        if (checking_hold && !done && {pivot_fail, t_out, r_out} !== held) begin
            $display("pose_step_tb: outputs changed between done pulses at cycle %0d", cycle);
            failed = failed + 1;
            checking_hold = 1'b0;
        end
    end

    task run_case;
        input integer index;
        input         extra_start;
        reg [234:0] seen;
        begin
            @(negedge clk);
            sums        = case_sums[index];
            r_in        = case_inputs[index][161:0];
            t_in        = case_inputs[index][233:162];
            pivot_shift = case_inputs[index][238:234];
            last        = case_inputs[index][239];
            start       = 1'b1;
            started_at  = cycle;
            @(negedge clk);
            start = 1'b0;

            // A second start while the step runs must be ignored
            if (extra_start) begin
                repeat (40) @(negedge clk);
                start = 1'b1;
                @(negedge clk);
                start = 1'b0;
            end

            @(posedge clk);
            while (!done)
                @(posedge clk);
            done_at = cycle;
            @(negedge clk);
            seen = {pivot_fail, t_out, r_out};
            if (seen === case_expect[index] && done_at - started_at == step_cycles) begin
                passed = passed + 1;
                $display("pose_step_tb: case %0d passed, pivot_fail %0d, %0d cycles",
                         index, pivot_fail, done_at - started_at);
            end else begin
                failed = failed + 1;
                $display("pose_step_tb: case %0d FAILED after %0d cycles (expected %0d)",
                         index, done_at - started_at, step_cycles);
                $display("  r_out %h", r_out);
                $display("  want  %h", case_expect[index][161:0]);
                $display("  t_out %h want %h", t_out, case_expect[index][233:162]);
                $display("  pivot_fail %b want %b", pivot_fail, case_expect[index][234]);
            end
            held = seen;
            checking_hold = 1'b1;
        end
    endtask

    integer k;
    integer pulses_before;

    initial begin
        $readmemh({"tests/cases/unit_pose_step/", "count.hex"}, case_count);
        $readmemh({"tests/cases/unit_pose_step/", "sums.hex"}, case_sums);
        $readmemh({"tests/cases/unit_pose_step/", "inputs.hex"}, case_inputs);
        $readmemh({"tests/cases/unit_pose_step/", "expect.hex"}, case_expect);
        cases = {16'd0, case_count[0]};
        step_cycles = {16'd0, case_count[1]};
        $display("pose_step_tb: %0d cases, %0d cycles a step", cases, step_cycles);

        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (3) @(negedge clk);

        for (k = 0; k < cases; k = k + 1)
            run_case(k, k == 1);

        // A reset in the middle of a step ends it without done
        $display("pose_step_tb: reset during a step");
        checking_hold = 1'b0;
        pulses_before = done_pulses;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (100) @(negedge clk);
        reset = 1'b1;
        repeat (2) @(negedge clk);
        reset = 1'b0;
        repeat (step_cycles + 20) @(negedge clk);
        if (done_pulses != pulses_before) begin
            failed = failed + 1;
            $display("pose_step_tb: done after a reset in the middle of a step");
        end else begin
            passed = passed + 1;
        end
        run_case(0, 1'b0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
