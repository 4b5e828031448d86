// Solve step as a black box, for the unit synthesis without its RTL

(* blackbox *)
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
    output         done,
    output [161:0] r_out,
    output [71:0]  t_out,
    output         pivot_fail
);

endmodule
