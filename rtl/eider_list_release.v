// Target list release

module eider_list_release (
    input      clk,
    input      reset,
    input      commit,
    input      res_done,
    output reg list_release
);

    reg armed;

    wire release_now = armed & res_done;

    // Wait from the commit for the end of its packet
    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
            list_release <= 1'b0;
        end else begin
            list_release <= release_now;
            if (release_now)
                armed <= 1'b0;
            else if (commit)
                armed <= 1'b1;
        end
    end

endmodule
