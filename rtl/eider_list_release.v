// Target list release

module eider_list_release (
    input      clk,
    input      reset,
    input      pass1_done,
    input      pose_done,
    input      res_done,
    output reg list_release
);

    reg armed;
    reg pose_seen;
    reg res_seen;

    wire pose_finished = pose_seen | pose_done;
    wire res_finished = res_seen | res_done;
    wire release_now = armed & pose_finished & res_finished;

    // Wait for the solver and the result sender
    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
            pose_seen <= 1'b0;
            res_seen <= 1'b0;
            list_release <= 1'b0;
        end else begin
            list_release <= release_now;
            if (release_now) begin
                armed <= 1'b0;
                pose_seen <= 1'b0;
                res_seen <= 1'b0;
            end else if (armed) begin
                pose_seen <= pose_finished;
                res_seen <= res_finished;
            end else if (pass1_done) begin
                armed <= 1'b1;
            end
        end
    end

endmodule
