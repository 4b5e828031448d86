// Front end

module eider_front_end (
    input         clk_isp,
    input         isp_reset,
    input  [39:0] pix_tdata,
    input         pix_tvalid,
    output        pix_tready,
    input         pix_tuser,
    input         pix_tlast,
    output        thr_req,
    input         thr_ack,
    input  [10:0] thr_data,
    output        sof_accept,
    output        line_accept,
    output        pull_enable,
    output        pull_valid,
    input         other_pull_valid,
    input         sof_admit,

    input         clk_core,
    input         core_reset,
    input         isp_cut,
    input         cut_hold,
    input         phantom,
    output        frame_start,
    output        frame_active,
    input         scan_en,
    input  [11:0] frame_height,

    output        run_valid,
    input         run_ready,
    output [2:0]  run_kind,
    output [5:0]  run_label,
    output [11:0] run_x0,
    output [11:0] run_x1,
    output [11:0] run_y,
    output [21:0] run_sw,
    output [33:0] run_swx,
    output [45:0] run_swxx,
    output        run_taint,
    output [3:0]  run_flags,

    input         lbl_valid,
    input  [5:0]  lbl_slot,
    input         lbl_has_slot,

    output        ev_run_drop,
    output        ev_short,
    output        ev_long
);

    // Take the pixels in clk_isp
    wire [3:0]  write_used;
    wire        write_en;
    wire [42:0] write_entry;

    eider_fe_input u_input (
        .clk         (clk_isp),
        .reset       (isp_reset),
        .scan_en     (scan_en),
        .pix_tdata   (pix_tdata),
        .pix_tvalid  (pix_tvalid),
        .pix_tready  (pix_tready),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .thr_req     (thr_req),
        .thr_ack     (thr_ack),
        .thr_data    (thr_data),
        .sof_accept  (sof_accept),
        .line_accept (line_accept),
        .pull_enable (pull_enable),
        .pull_valid  (pull_valid),
        .other_pull_valid (other_pull_valid),
        .sof_admit   (sof_admit),
        .write_used  (write_used),
        .write_en    (write_en),
        .write_entry (write_entry)
    );

    // Cross to clk_core
    wire        read_reset = core_reset | isp_cut;
    wire        head_valid;
    wire [42:0] head_entry;
    wire        head_pop;

    eider_fe_crossing u_crossing (
        .write_clk   (clk_isp),
        .write_reset (isp_reset),
        .write_en    (write_en),
        .write_entry (write_entry),
        .write_used  (write_used),
        .read_clk    (clk_core),
        .read_reset  (read_reset),
        .read_pop    (head_pop),
        .read_valid  (head_valid),
        .read_entry  (head_entry),
        .scan_en     (scan_en)
    );

    // Unpack the pixels and follow lines and frames
    wire        advance;
    wire        event_valid;
    wire        event_pixel;
    wire [9:0]  event_weight;
    wire [11:0] event_x;
    wire [1:0]  event_head;
    wire [1:0]  event_tail;
    wire [11:0] event_line;
    wire        event_long;

    eider_fe_unpack u_unpack (
        .clk          (clk_core),
        .reset        (core_reset),
        .cut_hold     (cut_hold),
        .phantom      (phantom),
        .frame_start  (frame_start),
        .frame_active (frame_active),
        .head_valid   (head_valid),
        .head_entry   (head_entry),
        .head_pop     (head_pop),
        .frame_height (frame_height),
        .advance      (advance),
        .event_valid  (event_valid),
        .event_pixel  (event_pixel),
        .event_weight (event_weight),
        .event_x      (event_x),
        .event_head   (event_head),
        .event_tail   (event_tail),
        .event_line   (event_line),
        .event_long   (event_long),
        .ev_short     (ev_short),
        .ev_long      (ev_long)
    );

    // Encode the runs
    wire        queue_valid;
    wire        queue_has_run;
    wire [11:0] queue_x0;
    wire [11:0] queue_x1;
    wire [21:0] queue_sw;
    wire [33:0] queue_swx;
    wire [45:0] queue_swxx;
    wire [2:0]  queue_mark;
    wire [11:0] queue_line;
    wire        queue_long;
    wire        queue_pop;

    eider_fe_runs u_runs (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .event_valid   (event_valid),
        .event_pixel   (event_pixel),
        .event_weight  (event_weight),
        .event_x       (event_x),
        .event_head    (event_head),
        .event_tail    (event_tail),
        .event_line    (event_line),
        .event_long    (event_long),
        .advance       (advance),
        .queue_valid   (queue_valid),
        .queue_has_run (queue_has_run),
        .queue_x0      (queue_x0),
        .queue_x1      (queue_x1),
        .queue_sw      (queue_sw),
        .queue_swx     (queue_swx),
        .queue_swxx    (queue_swxx),
        .queue_mark    (queue_mark),
        .queue_line    (queue_line),
        .queue_long    (queue_long),
        .queue_pop     (queue_pop)
    );

    // Walk the previous line and send the run stream
    eider_fe_walk u_walk (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .queue_valid   (queue_valid),
        .queue_has_run (queue_has_run),
        .queue_x0      (queue_x0),
        .queue_x1      (queue_x1),
        .queue_sw      (queue_sw),
        .queue_swx     (queue_swx),
        .queue_swxx    (queue_swxx),
        .queue_mark    (queue_mark),
        .queue_line    (queue_line),
        .queue_long    (queue_long),
        .queue_pop     (queue_pop),
        .run_valid     (run_valid),
        .run_ready     (run_ready),
        .run_kind      (run_kind),
        .run_label     (run_label),
        .run_x0        (run_x0),
        .run_x1        (run_x1),
        .run_y         (run_y),
        .run_sw        (run_sw),
        .run_swx       (run_swx),
        .run_swxx      (run_swxx),
        .run_taint     (run_taint),
        .run_flags     (run_flags),
        .lbl_valid     (lbl_valid),
        .lbl_slot      (lbl_slot),
        .lbl_has_slot  (lbl_has_slot),
        .ev_run_drop   (ev_run_drop)
    );

endmodule
