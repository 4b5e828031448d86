// Eider-RTT top level

module eider_rtt #(
    parameter LANES = 1
) (
    input          clk_core,
    input          clk_cfg,
    input          clk_isp,
    input          rst_core_n,
    input          rst_cfg_n,
    input          rst_isp_n,

    input  [39:0]  pixl_tdata,
    input          pixl_tvalid,
    output         pixl_tready,
    input          pixl_tuser,
    input          pixl_tlast,

    input  [39:0]  pixr_tdata,
    input          pixr_tvalid,
    output         pixr_tready,
    input          pixr_tuser,
    input          pixr_tlast,

    output [127:0] res_tdata,
    output         res_tvalid,
    input          res_tready,
    output         res_tuser,
    output         res_tlast,

    input  [63:0]  ld_data,
    input          ld_valid,
    output         ld_ready,
    input          ld_first,
    input          ld_last,

    input  [11:0]  cfg_awaddr,
    input          cfg_awvalid,
    output         cfg_awready,
    input  [31:0]  cfg_wdata,
    input  [3:0]   cfg_wstrb,
    input          cfg_wvalid,
    output         cfg_wready,
    output [1:0]   cfg_bresp,
    output         cfg_bvalid,
    input          cfg_bready,
    input  [11:0]  cfg_araddr,
    input          cfg_arvalid,
    output         cfg_arready,
    output [31:0]  cfg_rdata,
    output [1:0]   cfg_rresp,
    output         cfg_rvalid,
    input          cfg_rready,

    input          scan_en,
    input          test_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // Reset synchronizers
    wire core_reset;
    wire cfg_reset;
    wire isp_reset;
    wire core_reset_isp;
    wire isp_reset_core;
    wire core_synced_isp;
    wire core_entered_isp;
    wire isp_synced;
    wire isp_entered_core;

    // Hold the core side's entry into each reset for the pixel ports
    // The pixel readies fall on clk_isp, so the clk_isp synchronizer of each
    // pin is passed back to clk_core before the core side asserts its own.
    eider_sync u_core_entry_sync (
        .clk   (clk_core),
        .reset (1'b0),
        .d     (core_synced_isp),
        .q     (core_entered_isp)
    );

    eider_sync u_isp_entry_sync (
        .clk   (clk_core),
        .reset (1'b0),
        .d     (isp_synced),
        .q     (isp_entered_core)
    );

    eider_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .enter     (core_entered_isp),
        .synced    (),
        .reset     (core_reset)
    );

    eider_reset_sync u_rst_cfg (
        .clk       (clk_cfg),
        .rst_n     (rst_cfg_n),
        .test_mode (test_mode),
        .enter     (1'b1),
        .synced    (),
        .reset     (cfg_reset)
    );

    eider_reset_sync u_rst_isp (
        .clk       (clk_isp),
        .rst_n     (rst_isp_n),
        .test_mode (test_mode),
        .enter     (1'b1),
        .synced    (isp_synced),
        .reset     (isp_reset)
    );

    eider_reset_sync u_rst_core_isp (
        .clk       (clk_isp),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .enter     (1'b1),
        .synced    (core_synced_isp),
        .reset     (core_reset_isp)
    );

    eider_reset_sync u_rst_isp_core (
        .clk       (clk_core),
        .rst_n     (rst_isp_n),
        .test_mode (test_mode),
        .enter     (isp_entered_core),
        .synced    (),
        .reset     (isp_reset_core)
    );

    // Pixel side reset
    wire fe_isp_reset = isp_reset | core_reset_isp;

    // Configuration outputs
    wire        cfg_enable;
    wire [11:0] cfg_frame_height;
    wire [23:0] cfg_min_weight;
    wire [15:0] cfg_ecc_limit;
    wire [19:0] cfg_row_band;
    wire [19:0] cfg_disp_min;
    wire [19:0] cfg_disp_max;
    wire [7:0]  cfg_pair_lines;
    wire [19:0] cfg_cal_cx;
    wire [19:0] cfg_cal_cy;
    wire [23:0] cfg_cal_fb;
    wire [15:0] cfg_cal_kf;
    wire [3:0]  cfg_side_shift;
    wire [4:0]  cfg_pivot_shift;

    wire        thr_req_l;
    wire        thr_ack_l;
    wire [10:0] thr_data_l;
    wire        thr_req_r;
    wire        thr_ack_r;
    wire [10:0] thr_data_r;

    wire [511:0] status_words;

    eider_cfg u_cfg (
        .clk              (clk_cfg),
        .reset            (cfg_reset),
        .scan_en          (scan_en),
        .cfg_awaddr       (cfg_awaddr),
        .cfg_awvalid      (cfg_awvalid),
        .cfg_awready      (cfg_awready),
        .cfg_wdata        (cfg_wdata),
        .cfg_wstrb        (cfg_wstrb),
        .cfg_wvalid       (cfg_wvalid),
        .cfg_wready       (cfg_wready),
        .cfg_bresp        (cfg_bresp),
        .cfg_bvalid       (cfg_bvalid),
        .cfg_bready       (cfg_bready),
        .cfg_araddr       (cfg_araddr),
        .cfg_arvalid      (cfg_arvalid),
        .cfg_arready      (cfg_arready),
        .cfg_rdata        (cfg_rdata),
        .cfg_rresp        (cfg_rresp),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rready       (cfg_rready),
        .enable           (cfg_enable),
        .frame_height     (cfg_frame_height),
        .min_weight       (cfg_min_weight),
        .ecc_limit        (cfg_ecc_limit),
        .row_band         (cfg_row_band),
        .disp_min         (cfg_disp_min),
        .disp_max         (cfg_disp_max),
        .pair_lines       (cfg_pair_lines),
        .cal_cx           (cfg_cal_cx),
        .cal_cy           (cfg_cal_cy),
        .cal_fb           (cfg_cal_fb),
        .cal_kf           (cfg_cal_kf),
        .side_shift       (cfg_side_shift),
        .pivot_shift      (cfg_pivot_shift),
        .thr_req_l        (thr_req_l),
        .thr_ack_l        (thr_ack_l),
        .thr_data_l       (thr_data_l),
        .thr_req_r        (thr_req_r),
        .thr_ack_r        (thr_ack_r),
        .thr_data_r       (thr_data_r),
        .status_words     (status_words)
    );

    // Front ends and labelers, one pair per camera
    wire        run_valid_l;
    wire        run_ready_l;
    wire [2:0]  run_kind_l;
    wire [5:0]  run_label_l;
    wire [11:0] run_x0_l;
    wire [11:0] run_x1_l;
    wire [11:0] run_y_l;
    wire [21:0] run_sw_l;
    wire [33:0] run_swx_l;
    wire [45:0] run_swxx_l;
    wire        run_taint_l;
    wire [3:0]  run_flags_l;
    wire        lbl_valid_l;
    wire [5:0]  lbl_slot_l;
    wire        lbl_has_slot_l;

    wire        run_valid_r;
    wire        run_ready_r;
    wire [2:0]  run_kind_r;
    wire [5:0]  run_label_r;
    wire [11:0] run_x0_r;
    wire [11:0] run_x1_r;
    wire [11:0] run_y_r;
    wire [21:0] run_sw_r;
    wire [33:0] run_swx_r;
    wire [45:0] run_swxx_r;
    wire        run_taint_r;
    wire [3:0]  run_flags_r;
    wire        lbl_valid_r;
    wire [5:0]  lbl_slot_r;
    wire        lbl_has_slot_r;

    // Pair the frames of the two feeds in clk_isp
    wire sof_accept_l;
    wire line_accept_l;
    wire pull_enable_l;
    wire sof_admit_l;
    wire sof_accept_r;
    wire line_accept_r;
    wire pull_enable_r;
    wire sof_admit_r;
    wire pull_valid_l;
    wire pull_valid_r;

    eider_fe_pair u_pair (
        .clk          (clk_isp),
        .isp_reset    (isp_reset),
        .core_reset   (core_reset_isp),
        .sof_left     (sof_accept_l),
        .line_left    (line_accept_l),
        .enable_left  (pull_enable_l),
        .admit_left   (sof_admit_l),
        .sof_right    (sof_accept_r),
        .line_right   (line_accept_r),
        .enable_right (pull_enable_r),
        .admit_right  (sof_admit_r)
    );

    // Keep the cameras' frame counts equal across a pixel domain reset
    wire cut_hold;
    wire phantom_l;
    wire phantom_r;
    wire frame_start_l;
    wire frame_active_l;
    wire frame_start_r;
    wire frame_active_r;

    eider_fe_balance u_balance (
        .clk           (clk_core),
        .reset         (core_reset),
        .isp_cut       (isp_reset_core),
        .start_left    (frame_start_l),
        .active_left   (frame_active_l),
        .start_right   (frame_start_r),
        .active_right  (frame_active_r),
        .cut_hold      (cut_hold),
        .phantom_left  (phantom_l),
        .phantom_right (phantom_r)
    );

    wire ev_run_drop_l;
    wire ev_short_l;
    wire ev_long_l;
    wire ev_run_drop_r;
    wire ev_short_r;
    wire ev_long_r;

    eider_front_end u_fe_l (
        .clk_isp       (clk_isp),
        .isp_reset     (fe_isp_reset),
        .pix_tdata     (pixl_tdata),
        .pix_tvalid    (pixl_tvalid),
        .pix_tready    (pixl_tready),
        .pix_tuser     (pixl_tuser),
        .pix_tlast     (pixl_tlast),
        .thr_req       (thr_req_l),
        .thr_ack       (thr_ack_l),
        .thr_data      (thr_data_l),
        .sof_accept    (sof_accept_l),
        .line_accept   (line_accept_l),
        .pull_enable   (pull_enable_l),
        .pull_valid    (pull_valid_l),
        .other_pull_valid (pull_valid_r),
        .sof_admit     (sof_admit_l),
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .isp_cut       (isp_reset_core),
        .cut_hold      (cut_hold),
        .phantom       (phantom_l),
        .frame_start   (frame_start_l),
        .frame_active  (frame_active_l),
        .scan_en       (scan_en),
        .frame_height  (cfg_frame_height),
        .run_valid     (run_valid_l),
        .run_ready     (run_ready_l),
        .run_kind      (run_kind_l),
        .run_label     (run_label_l),
        .run_x0        (run_x0_l),
        .run_x1        (run_x1_l),
        .run_y         (run_y_l),
        .run_sw        (run_sw_l),
        .run_swx       (run_swx_l),
        .run_swxx      (run_swxx_l),
        .run_taint     (run_taint_l),
        .run_flags     (run_flags_l),
        .lbl_valid     (lbl_valid_l),
        .lbl_slot      (lbl_slot_l),
        .lbl_has_slot  (lbl_has_slot_l),
        .ev_run_drop   (ev_run_drop_l),
        .ev_short      (ev_short_l),
        .ev_long       (ev_long_l)
    );

    eider_front_end u_fe_r (
        .clk_isp       (clk_isp),
        .isp_reset     (fe_isp_reset),
        .pix_tdata     (pixr_tdata),
        .pix_tvalid    (pixr_tvalid),
        .pix_tready    (pixr_tready),
        .pix_tuser     (pixr_tuser),
        .pix_tlast     (pixr_tlast),
        .thr_req       (thr_req_r),
        .thr_ack       (thr_ack_r),
        .thr_data      (thr_data_r),
        .sof_accept    (sof_accept_r),
        .line_accept   (line_accept_r),
        .pull_enable   (pull_enable_r),
        .pull_valid    (pull_valid_r),
        .other_pull_valid (pull_valid_l),
        .sof_admit     (sof_admit_r),
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .isp_cut       (isp_reset_core),
        .cut_hold      (cut_hold),
        .phantom       (phantom_r),
        .frame_start   (frame_start_r),
        .frame_active  (frame_active_r),
        .scan_en       (scan_en),
        .frame_height  (cfg_frame_height),
        .run_valid     (run_valid_r),
        .run_ready     (run_ready_r),
        .run_kind      (run_kind_r),
        .run_label     (run_label_r),
        .run_x0        (run_x0_r),
        .run_x1        (run_x1_r),
        .run_y         (run_y_r),
        .run_sw        (run_sw_r),
        .run_swx       (run_swx_r),
        .run_swxx      (run_swxx_r),
        .run_taint     (run_taint_r),
        .run_flags     (run_flags_r),
        .lbl_valid     (lbl_valid_r),
        .lbl_slot      (lbl_slot_r),
        .lbl_has_slot  (lbl_has_slot_r),
        .ev_run_drop   (ev_run_drop_r),
        .ev_short      (ev_short_r),
        .ev_long       (ev_long_r)
    );

    wire         blob_valid_l;
    wire         blob_ready_l;
    wire [1:0]   blob_kind_l;
    wire [11:0]  blob_line_l;
    wire [3:0]   blob_flags_l;
    wire [23:0]  blob_m00_l;
    wire [35:0]  blob_m10_l;
    wire [35:0]  blob_m01_l;
    wire [47:0]  blob_m20_l;
    wire [47:0]  blob_m11_l;
    wire [47:0]  blob_m02_l;

    wire         blob_valid_r;
    wire         blob_ready_r;
    wire [1:0]   blob_kind_r;
    wire [11:0]  blob_line_r;
    wire [3:0]   blob_flags_r;
    wire [23:0]  blob_m00_r;
    wire [35:0]  blob_m10_r;
    wire [35:0]  blob_m01_r;
    wire [47:0]  blob_m20_r;
    wire [47:0]  blob_m11_r;
    wire [47:0]  blob_m02_r;

    wire ev_blob_l;
    wire ev_taint_l;
    wire ev_slot_drop_l;
    wire ev_blob_r;
    wire ev_taint_r;
    wire ev_slot_drop_r;

    eider_labeler u_lab_l (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .run_valid     (run_valid_l),
        .run_ready     (run_ready_l),
        .run_kind      (run_kind_l),
        .run_label     (run_label_l),
        .run_x0        (run_x0_l),
        .run_x1        (run_x1_l),
        .run_y         (run_y_l),
        .run_sw        (run_sw_l),
        .run_swx       (run_swx_l),
        .run_swxx      (run_swxx_l),
        .run_taint     (run_taint_l),
        .run_flags     (run_flags_l),
        .lbl_valid     (lbl_valid_l),
        .lbl_slot      (lbl_slot_l),
        .lbl_has_slot  (lbl_has_slot_l),
        .blob_valid    (blob_valid_l),
        .blob_ready    (blob_ready_l),
        .blob_kind     (blob_kind_l),
        .blob_line     (blob_line_l),
        .blob_flags    (blob_flags_l),
        .blob_m00      (blob_m00_l),
        .blob_m10      (blob_m10_l),
        .blob_m01      (blob_m01_l),
        .blob_m20      (blob_m20_l),
        .blob_m11      (blob_m11_l),
        .blob_m02      (blob_m02_l),
        .ev_blob       (ev_blob_l),
        .ev_taint      (ev_taint_l),
        .ev_slot_drop  (ev_slot_drop_l)
    );

    eider_labeler u_lab_r (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .run_valid     (run_valid_r),
        .run_ready     (run_ready_r),
        .run_kind      (run_kind_r),
        .run_label     (run_label_r),
        .run_x0        (run_x0_r),
        .run_x1        (run_x1_r),
        .run_y         (run_y_r),
        .run_sw        (run_sw_r),
        .run_swx       (run_swx_r),
        .run_swxx      (run_swxx_r),
        .run_taint     (run_taint_r),
        .run_flags     (run_flags_r),
        .lbl_valid     (lbl_valid_r),
        .lbl_slot      (lbl_slot_r),
        .lbl_has_slot  (lbl_has_slot_r),
        .blob_valid    (blob_valid_r),
        .blob_ready    (blob_ready_r),
        .blob_kind     (blob_kind_r),
        .blob_line     (blob_line_r),
        .blob_flags    (blob_flags_r),
        .blob_m00      (blob_m00_r),
        .blob_m10      (blob_m10_r),
        .blob_m01      (blob_m01_r),
        .blob_m20      (blob_m20_r),
        .blob_m11      (blob_m11_r),
        .blob_m02      (blob_m02_r),
        .ev_blob       (ev_blob_r),
        .ev_taint      (ev_taint_r),
        .ev_slot_drop  (ev_slot_drop_r)
    );

    // Stereo
    wire        tgt_valid;
    wire        tgt_ready;
    wire [1:0]  tgt_kind;
    wire [19:0] tgt_x;
    wire [19:0] tgt_y;
    wire [19:0] tgt_z;
    wire [7:0]  tgt_flags;
    wire [15:0] tgt_age;

    wire ev_shape_reject;
    wire ev_pair_reject;
    wire ev_range_reject;
    wire ev_queue_drop;

    eider_stereo u_stereo (
        .clk             (clk_core),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .min_weight      (cfg_min_weight),
        .ecc_limit       (cfg_ecc_limit),
        .row_band        (cfg_row_band),
        .disp_min        (cfg_disp_min),
        .disp_max        (cfg_disp_max),
        .pair_lines      (cfg_pair_lines),
        .cal_cx          (cfg_cal_cx),
        .cal_cy          (cfg_cal_cy),
        .cal_fb          (cfg_cal_fb),
        .cal_kf          (cfg_cal_kf),
        .blobl_valid     (blob_valid_l),
        .blobl_ready     (blob_ready_l),
        .blobl_kind      (blob_kind_l),
        .blobl_line      (blob_line_l),
        .blobl_flags     (blob_flags_l),
        .blobl_m00       (blob_m00_l),
        .blobl_m10       (blob_m10_l),
        .blobl_m01       (blob_m01_l),
        .blobl_m20       (blob_m20_l),
        .blobl_m11       (blob_m11_l),
        .blobl_m02       (blob_m02_l),
        .blobr_valid     (blob_valid_r),
        .blobr_ready     (blob_ready_r),
        .blobr_kind      (blob_kind_r),
        .blobr_line      (blob_line_r),
        .blobr_flags     (blob_flags_r),
        .blobr_m00       (blob_m00_r),
        .blobr_m10       (blob_m10_r),
        .blobr_m01       (blob_m01_r),
        .blobr_m20       (blob_m20_r),
        .blobr_m11       (blob_m11_r),
        .blobr_m02       (blob_m02_r),
        .tgt_valid       (tgt_valid),
        .tgt_ready       (tgt_ready),
        .tgt_kind        (tgt_kind),
        .tgt_x           (tgt_x),
        .tgt_y           (tgt_y),
        .tgt_z           (tgt_z),
        .tgt_flags       (tgt_flags),
        .tgt_age         (tgt_age),
        .ev_shape_reject (ev_shape_reject),
        .ev_pair_reject  (ev_pair_reject),
        .ev_range_reject (ev_range_reject),
        .ev_queue_drop   (ev_queue_drop)
    );

    // Load port
    wire        wr_valid;
    wire        wr_ready;
    wire        wr_table;
    wire [9:0]  wr_addr;
    wire [63:0] wr_data;
    wire        ev_load_error;
    wire        load_busy;

    eider_load_port u_load (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .ld_data       (ld_data),
        .ld_valid      (ld_valid),
        .ld_ready      (ld_ready),
        .ld_first      (ld_first),
        .ld_last       (ld_last),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_table      (wr_table),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .ev_load_error (ev_load_error),
        .busy          (load_busy)
    );

    // Indexer
    wire         match_valid;
    wire         match_ready;
    wire [59:0]  match_p;
    wire [59:0]  match_q;
    wire         pass1_done;
    wire [9:0]   frame_targets;
    wire [9:0]   frame_matches;
    wire [7:0]   frame_flags;
    wire         list_release;
    wire         solve_clock_start;
    wire [15:0]  solve_clock_age;
    wire         run_cancel;
    wire         commit;
    wire         pose_done;

    wire         pose_rd_en;
    wire [8:0]   pose_rd_addr;
    wire         pose_rd_grant;
    wire         pose_rd_valid;
    wire [127:0] pose_rd_data;
    wire         res_rd_en;
    wire [8:0]   res_rd_addr;
    wire         res_rd_grant;
    wire         res_rd_valid;
    wire [127:0] res_rd_data;

    wire ev_list_drop;

    eider_indexer #(
        .LANES (LANES)
    ) u_index (
        .clk               (clk_core),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .side_shift        (cfg_side_shift),
        .tgt_valid         (tgt_valid),
        .tgt_ready         (tgt_ready),
        .tgt_kind          (tgt_kind),
        .tgt_x             (tgt_x),
        .tgt_y             (tgt_y),
        .tgt_z             (tgt_z),
        .tgt_flags         (tgt_flags),
        .tgt_age           (tgt_age),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_table          (wr_table),
        .wr_addr           (wr_addr),
        .wr_data           (wr_data),
        .match_valid       (match_valid),
        .match_p           (match_p),
        .match_q           (match_q),
        .pass1_done        (pass1_done),
        .frame_targets     (frame_targets),
        .frame_matches     (frame_matches),
        .frame_flags       (frame_flags),
        .run_cancel        (run_cancel),
        .pose_done         (pose_done),
        .commit            (commit),
        .list_release      (list_release),
        .solve_clock_start (solve_clock_start),
        .solve_clock_age   (solve_clock_age),
        .pose_rd_en        (pose_rd_en),
        .pose_rd_addr      (pose_rd_addr),
        .pose_rd_grant     (pose_rd_grant),
        .pose_rd_valid     (pose_rd_valid),
        .pose_rd_data      (pose_rd_data),
        .res_rd_en         (res_rd_en),
        .res_rd_addr       (res_rd_addr),
        .res_rd_grant      (res_rd_grant),
        .res_rd_valid      (res_rd_valid),
        .res_rd_data       (res_rd_data),
        .ev_list_drop      (ev_list_drop)
    );

    // Pose solver
    wire         pose_valid;
    wire [161:0] pose_r;
    wire [71:0]  pose_t;
    wire [1:0]   pose_flags;
    wire [15:0]  solve_cycles;
    wire [15:0]  pass_cycles;
    wire [15:0]  step_cycles;

    eider_pose_solver #(
        .LANES (LANES)
    ) u_pose (
        .clk               (clk_core),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .pivot_shift       (cfg_pivot_shift),
        .match_valid       (match_valid),
        .match_ready       (match_ready),
        .match_p           (match_p),
        .match_q           (match_q),
        .pass1_done        (pass1_done),
        .frame_targets     (frame_targets),
        .frame_matches     (frame_matches),
        .run_cancel        (run_cancel),
        .commit            (commit),
        .solve_clock_start (solve_clock_start),
        .solve_clock_age   (solve_clock_age),
        .rd_en             (pose_rd_en),
        .rd_addr           (pose_rd_addr),
        .rd_grant          (pose_rd_grant),
        .rd_valid          (pose_rd_valid),
        .rd_data           (pose_rd_data),
        .pose_valid        (pose_valid),
        .pose_r            (pose_r),
        .pose_t            (pose_t),
        .pose_flags        (pose_flags),
        .solve_cycles      (solve_cycles),
        .pose_done         (pose_done),
        .pass_cycles       (pass_cycles),
        .step_cycles       (step_cycles)
    );

`ifndef SYNTHESIS
    // Check that the throttle in pass 1 offers a match only to a free lane,
    // since pass 1 has no way to hold a match back
    always @(posedge clk_core) begin
        if (!core_reset && match_valid && !match_ready)
            $error("pass 1: match offered while match_ready is low");
    end
`endif

    // Result sender
    wire res_done;
    wire ev_frame;

    eider_result_sender u_res (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .frame_targets (frame_targets),
        .frame_matches (frame_matches),
        .frame_flags   (frame_flags),
        .rd_en         (res_rd_en),
        .rd_addr       (res_rd_addr),
        .rd_grant      (res_rd_grant),
        .rd_valid      (res_rd_valid),
        .rd_data       (res_rd_data),
        .pose_valid    (pose_valid),
        .pose_r        (pose_r),
        .pose_t        (pose_t),
        .pose_flags    (pose_flags),
        .solve_cycles  (solve_cycles),
        .res_tdata     (res_tdata),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .res_tuser     (res_tuser),
        .res_tlast     (res_tlast),
        .res_done      (res_done),
        .ev_frame      (ev_frame)
    );

    // List release
    eider_list_release u_release (
        .clk          (clk_core),
        .reset        (core_reset),
        .commit       (commit),
        .res_done     (res_done),
        .list_release (list_release)
    );

    // Status
    eider_status u_status (
        .clk               (clk_core),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .ev_blob_l         (ev_blob_l),
        .ev_blob_r         (ev_blob_r),
        .ev_taint_l        (ev_taint_l),
        .ev_taint_r        (ev_taint_r),
        .ev_run_drop_l     (ev_run_drop_l),
        .ev_run_drop_r     (ev_run_drop_r),
        .ev_slot_drop_l    (ev_slot_drop_l),
        .ev_slot_drop_r    (ev_slot_drop_r),
        .ev_shape_reject   (ev_shape_reject),
        .ev_pair_reject    (ev_pair_reject),
        .ev_range_reject   (ev_range_reject),
        .ev_queue_drop     (ev_queue_drop),
        .ev_list_drop      (ev_list_drop),
        .ev_short_l        (ev_short_l),
        .ev_short_r        (ev_short_r),
        .ev_long_l         (ev_long_l),
        .ev_long_r         (ev_long_r),
        .ev_load_error     (ev_load_error),
        .ev_frame          (ev_frame),
        .load_busy         (load_busy),
        .commit            (commit),
        .list_release      (list_release),
        .pose_valid        (pose_valid),
        .frame_targets     (frame_targets),
        .frame_matches     (frame_matches),
        .solve_cycles      (solve_cycles),
        .pass_cycles       (pass_cycles),
        .step_cycles       (step_cycles),
        .pose_flags        (pose_flags),
        .status_words      (status_words)
    );

    // Scan outputs until the chains are stitched
    assign scan_out = 16'd0;

endmodule
