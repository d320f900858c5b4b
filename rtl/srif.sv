// Chachalaca-SRIF top: visual-inertial square-root information smoother.
module srif #(
  parameter int NUM_CELLS = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_imu,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_imu_n,

  // MEASUREMENT ROWS
  input  logic [127:0] meas_tdata,
  input  logic [15:0]  meas_tuser,
  input  logic         meas_tlast,
  input  logic         meas_tvalid,
  output logic         meas_tready,

  // INCREMENTS
  output logic [63:0]  inc_tdata,
  output logic         inc_tlast,
  output logic         inc_tvalid,
  input  logic         inc_tready,

  // IMU SAMPLES
  input  logic [159:0] imu_data,
  input  logic         imu_valid,
  output logic         imu_ready,

  // CONFIGURATION
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  localparam int N = NUM_CELLS;

  // RESET SYNCHRONIZERS
  logic rst;
  logic imu_rst_core;
  logic rst_cfg;
  logic imu_rst;
  logic core_rst_imu;
  logic cg_force;

  srif_reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (rst)
  );

  srif_reset_sync u_rst_imu_core (
    .clk         (clk_core),
    .rst_n_async (rst_imu_n),
    .scan_mode   (scan_mode),
    .rst         (imu_rst_core)
  );

  srif_reset_sync u_rst_cfg (
    .clk         (clk_cfg),
    .rst_n_async (rst_cfg_n),
    .scan_mode   (scan_mode),
    .rst         (rst_cfg)
  );

  srif_reset_sync u_rst_imu (
    .clk         (clk_imu),
    .rst_n_async (rst_imu_n),
    .scan_mode   (scan_mode),
    .rst         (imu_rst)
  );

  srif_reset_sync u_rst_core_imu (
    .clk         (clk_imu),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst_imu)
  );

  assign cg_force = rst | scan_mode;

  // SCAN
  // Chains are stitched after placement, so the outputs are tied here.
  assign scan_out = 44'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // IMU LINK
  logic         smp_valid;
  logic [159:0] smp_data;
  logic         smp_ready;

  srif_imu_link u_imu_link (
    .clk_imu      (clk_imu),
    .imu_rst      (imu_rst),
    .core_rst_imu (core_rst_imu),
    .imu_data     (imu_data),
    .imu_valid    (imu_valid),
    .imu_ready    (imu_ready),
    .clk          (clk_core),
    .rst          (rst),
    .imu_rst_core (imu_rst_core),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_ready    (smp_ready)
  );

  // CONFIGURATION
  logic         cmd_valid;
  logic [6:0]   cmd_data;
  logic         cmd_ready;
  logic [12:0]  status;
  logic [5:0]   err_set;
  logic         ev_cmd_done;
  logic         ev_row_folded;
  logic         ev_frame_started;
  logic         ev_frame_order;
  logic         ev_no_interval;
  logic [15:0]  last_track;
  logic         err_row_format;
  logic         zero_row;
  logic [31:0]  intervals_status;
  logic [31:0]  delta_data;
  logic [23:0]  reg_imu_dt;
  logic [143:0] reg_bias;
  logic [359:0] reg_residual;
  logic [7:0]   reg_residual_exp;
  logic [215:0] reg_rot_i;
  logic [7:0]   reg_delta_sel;

  assign err_set = {blk_cut, ev_no_interval, ev_frame_order, err_row_format, 2'b00};

  srif_cfg #(.NUM_CELLS(N)) u_cfg (
    .clk_cfg           (clk_cfg),
    .rst_cfg           (rst_cfg),
    .clk               (clk_core),
    .rst               (rst),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_bresp         (cfg_bresp),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_araddr        (cfg_araddr),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .status            (status),
    .err_set           (err_set),
    .cnt_cmd_done      (ev_cmd_done),
    .cnt_row_folded    (ev_row_folded),
    .cnt_frame_started (ev_frame_started),
    .cnt_zero_row      (zero_row),
    .last_track        (last_track),
    .intervals_status  (intervals_status),
    .delta_data        (delta_data),
    .reg_imu_dt        (reg_imu_dt),
    .reg_bias          (reg_bias),
    .reg_residual      (reg_residual),
    .reg_residual_exp  (reg_residual_exp),
    .reg_rot_i         (reg_rot_i),
    .reg_delta_sel     (reg_delta_sel)
  );

  // PREINTEGRATION
  logic         pi_start;
  logic [2:0]   pi_interval;
  logic         pi_wr_valid;
  logic [6:0]   pi_wr_addr;
  logic [127:0] pi_wr_data;
  logic         pi_wr_ready;
  logic         pi_done;
  logic         pi_error;

  srif_preint u_preint (
    .clk              (clk_core),
    .rst              (rst),
    .cg_force         (cg_force),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_ready        (smp_ready),
    .reg_imu_dt       (reg_imu_dt),
    .reg_bias         (reg_bias),
    .reg_residual     (reg_residual),
    .reg_residual_exp (reg_residual_exp),
    .reg_rot_i        (reg_rot_i),
    .reg_delta_sel    (reg_delta_sel),
    .delta_data       (delta_data),
    .intervals_status (intervals_status),
    .pi_start         (pi_start),
    .pi_interval      (pi_interval),
    .pi_wr_valid      (pi_wr_valid),
    .pi_wr_addr       (pi_wr_addr),
    .pi_wr_data       (pi_wr_data),
    .pi_wr_ready      (pi_wr_ready),
    .pi_done          (pi_done),
    .pi_error         (pi_error)
  );

  // ROW INGEST
  logic         stg_req;
  logic         stg_we;
  logic         stg_mem;
  logic [7:0]   stg_addr;
  logic [127:0] stg_wdata;
  logic         stg_gnt;
  logic         stg_rvalid;
  logic [127:0] stg_rdata;
  logic [4:0]   ring_count;
  logic [4:0]   ring_head;
  logic         ring_pop;

  srif_ingest u_ingest (
    .clk            (clk_core),
    .rst            (rst),
    .meas_tdata     (meas_tdata),
    .meas_tuser     (meas_tuser),
    .meas_tlast     (meas_tlast),
    .meas_tvalid    (meas_tvalid),
    .meas_tready    (meas_tready),
    .stg_req        (stg_req),
    .stg_we         (stg_we),
    .stg_mem        (stg_mem),
    .stg_addr       (stg_addr),
    .stg_wdata      (stg_wdata),
    .stg_gnt        (stg_gnt),
    .stg_rvalid     (stg_rvalid),
    .stg_rdata      (stg_rdata),
    .ring_count     (ring_count),
    .ring_head      (ring_head),
    .ring_pop       (ring_pop),
    .err_row_format (err_row_format),
    .zero_row       (zero_row)
  );

  // SEQUENCER
  logic                 bd_stg_req;
  logic                 bd_stg_we;
  logic [7:0]           bd_stg_addr;
  logic [127:0]         bd_stg_wdata;
  logic                 bd_stg_gnt;
  logic                 bd_stg_rvalid;
  logic [N-1:0]         cell_stg_req;
  logic [N-1:0]         cell_stg_we;
  logic [8*N-1:0]       cell_stg_addr;
  logic [128*N-1:0]     cell_stg_wdata;
  logic [N-1:0]         cell_stg_gnt;
  logic [N-1:0]         cell_stg_rvalid;
  logic                 ld_valid;
  logic                 ld_slot;
  logic                 ld_first;
  logic [6:0]           ld_col0;
  logic [119:0]         ld_data;
  logic [7:0]           ld_exp;
  logic                 row_start;
  logic                 row_slot;
  logic [6:0]           row_first;
  logic                 row_older;
  logic [1:0]           row_done;
  logic                 blk_start;
  logic [2:0]           blk_slot;
  logic                 blk_done;
  logic                 mv_start;
  logic [N-1:0]         mv_done;
  logic                 clr_start;
  logic [N-1:0]         clr_done;
  logic                 bs_start;
  logic                 bs_apply;
  logic                 bs_size_valid;
  logic [6:0]           bs_size_row;
  logic [4:0]           bs_size_headroom;
  logic                 bs_done;
  logic [N-1:0]         bs_ext_valid;
  logic [N-1:0]         ext_valid;
  logic                 bs_rcp_valid;
  logic                 rcp_valid;

  srif_sequencer #(.NUM_CELLS(N)) u_sequencer (
    .clk              (clk_core),
    .rst              (rst),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .status           (status),
    .ev_cmd_done      (ev_cmd_done),
    .ev_row_folded    (ev_row_folded),
    .ev_frame_started (ev_frame_started),
    .last_track       (last_track),
    .ev_frame_order   (ev_frame_order),
    .ev_no_interval   (ev_no_interval),
    .stg_req          (stg_req),
    .stg_we           (stg_we),
    .stg_mem          (stg_mem),
    .stg_addr         (stg_addr),
    .stg_wdata        (stg_wdata),
    .stg_gnt          (stg_gnt),
    .stg_rvalid       (stg_rvalid),
    .stg_rdata        (stg_rdata),
    .ring_count       (ring_count),
    .ring_head        (ring_head),
    .ring_pop         (ring_pop),
    .bd_stg_req       (bd_stg_req),
    .bd_stg_we        (bd_stg_we),
    .bd_stg_addr      (bd_stg_addr),
    .bd_stg_wdata     (bd_stg_wdata),
    .bd_stg_gnt       (bd_stg_gnt),
    .bd_stg_rvalid    (bd_stg_rvalid),
    .cell_stg_req     (cell_stg_req),
    .cell_stg_we      (cell_stg_we),
    .cell_stg_addr    (cell_stg_addr),
    .cell_stg_wdata   (cell_stg_wdata),
    .cell_stg_gnt     (cell_stg_gnt),
    .cell_stg_rvalid  (cell_stg_rvalid),
    .pi_start         (pi_start),
    .pi_interval      (pi_interval),
    .pi_wr_valid      (pi_wr_valid),
    .pi_wr_addr       (pi_wr_addr),
    .pi_wr_data       (pi_wr_data),
    .pi_wr_ready      (pi_wr_ready),
    .pi_done          (pi_done),
    .pi_error         (pi_error),
    .ld_valid         (ld_valid),
    .ld_slot          (ld_slot),
    .ld_first         (ld_first),
    .ld_col0          (ld_col0),
    .ld_data          (ld_data),
    .ld_exp           (ld_exp),
    .row_start        (row_start),
    .row_slot         (row_slot),
    .row_first        (row_first),
    .row_older        (row_older),
    .row_done         (row_done),
    .blk_start        (blk_start),
    .blk_slot         (blk_slot),
    .blk_done         (blk_done),
    .mv_start         (mv_start),
    .mv_done          (mv_done),
    .clr_start        (clr_start),
    .clr_done         (clr_done),
    .bs_start         (bs_start),
    .bs_apply         (bs_apply),
    .bs_done          (bs_done),
    .bs_ext_valid     (bs_ext_valid),
    .ext_valid        (ext_valid),
    .bs_rcp_valid     (bs_rcp_valid),
    .rcp_valid        (rcp_valid)
  );

  // BOUNDARY CELL
  logic               bc_valid;
  logic [2:0]         bc_op;
  logic               bc_slot;
  logic [6:0]         bc_pivot;
  logic [119:0]       bc_data;
  logic [7:0]         bc_exp;
  logic [7:0]         bc_xexp;
  logic [4:0]         bc_xshift;
  logic [4:0]         bc_rshift;
  logic [N-1:0]       cell_full;
  logic [N-1:0]       pp_valid;
  logic [N-1:0]       pp_slot;
  logic [7*N-1:0]     pp_pivot;
  logic [24*N-1:0]    pp_diag;
  logic [8*N-1:0]     pp_diag_exp;
  logic [24*N-1:0]    pp_x;
  logic [8*N-1:0]     pp_x_exp;
  logic [2*N-1:0]     cell_slot_busy;
  logic [40*N-1:0]    cell_x_size;
  logic [40*N-1:0]    cell_r_size;
  logic [N-1:0]       cell_idle;
  logic [N-1:0]       ms_valid;
  logic [90*N-1:0]    ms_length;
  logic               blk_cut;
  logic [23:0]        rcp_m;
  logic [7:0]         rcp_e;
  logic               rcp_out_valid;
  logic [23:0]        rcp_out_m;
  logic [7:0]         rcp_out_e;

  srif_boundary #(.NUM_CELLS(N)) u_boundary (
    .clk            (clk_core),
    .rst            (rst),
    .cg_force       (cg_force),
    .bc_valid       (bc_valid),
    .bc_op          (bc_op),
    .bc_slot        (bc_slot),
    .bc_pivot       (bc_pivot),
    .bc_data        (bc_data),
    .bc_exp         (bc_exp),
    .bc_xexp        (bc_xexp),
    .bc_xshift      (bc_xshift),
    .bc_rshift      (bc_rshift),
    .cell_full      (cell_full),
    .pp_valid       (pp_valid),
    .pp_slot        (pp_slot),
    .pp_pivot       (pp_pivot),
    .pp_diag        (pp_diag),
    .pp_diag_exp    (pp_diag_exp),
    .pp_x           (pp_x),
    .pp_x_exp       (pp_x_exp),
    .row_start      (row_start),
    .row_slot       (row_slot),
    .row_first      (row_first),
    .row_older      (row_older),
    .row_done       (row_done),
    .cell_slot_busy (cell_slot_busy),
    .cell_x_size    (cell_x_size),
    .cell_r_size    (cell_r_size),
    .clr_start      (clr_start),
    .mv_start       (mv_start),
    .bs_size_valid  (bs_size_valid),
    .bs_size_row    (bs_size_row),
    .bs_size_headroom (bs_size_headroom),
    .cell_idle      (cell_idle),
    .blk_start      (blk_start),
    .blk_slot       (blk_slot),
    .blk_done       (blk_done),
    .blk_cut        (blk_cut),
    .ms_valid       (ms_valid),
    .ms_length      (ms_length),
    .bd_stg_req     (bd_stg_req),
    .bd_stg_we      (bd_stg_we),
    .bd_stg_addr    (bd_stg_addr),
    .bd_stg_wdata   (bd_stg_wdata),
    .bd_stg_gnt     (bd_stg_gnt),
    .bd_stg_rvalid  (bd_stg_rvalid),
    .bd_stg_rdata   (stg_rdata),
    .rcp_valid      (rcp_valid),
    .rcp_m          (rcp_m),
    .rcp_e          (rcp_e),
    .rcp_out_valid  (rcp_out_valid),
    .rcp_out_m      (rcp_out_m),
    .rcp_out_e      (rcp_out_e)
  );

  // ROTATION CELLS
  logic [N-1:0]       mv_valid;
  logic [7*N-1:0]     mv_col;
  logic [128*N-1:0]   mv_data;
  logic [N-1:0]       ext_we;
  logic [8*N-1:0]     ext_addr;
  logic [128*N-1:0]   ext_wdata;
  logic [128*N-1:0]   ext_rdata;

  // Column k moves to k - 15 in the move pass, so cell c takes its input
  // from the cell of bank (c + 15) mod N (cell c - 1 at four cells).
  for (genvar c = 0; c < N; c++) begin : gen_cells
    localparam int SOURCE = (c + 15) % N;

    srif_rotation_cell #(.NUM_CELLS(N), .CELL(c)) u_cell (
      .clk             (clk_core),
      .rst             (rst),
      .cg_force        (cg_force),
      .bc_valid        (bc_valid),
      .bc_op           (bc_op),
      .bc_slot         (bc_slot),
      .bc_pivot        (bc_pivot),
      .bc_data         (bc_data),
      .bc_exp          (bc_exp),
      .bc_xexp         (bc_xexp),
      .bc_xshift       (bc_xshift),
      .bc_rshift       (bc_rshift),
      .cell_full       (cell_full[c]),
      .pp_valid        (pp_valid[c]),
      .pp_slot         (pp_slot[c]),
      .pp_pivot        (pp_pivot[7*c +: 7]),
      .pp_diag         (pp_diag[24*c +: 24]),
      .pp_diag_exp     (pp_diag_exp[8*c +: 8]),
      .pp_x            (pp_x[24*c +: 24]),
      .pp_x_exp        (pp_x_exp[8*c +: 8]),
      .ld_valid        (ld_valid),
      .ld_slot         (ld_slot),
      .ld_first        (ld_first),
      .ld_col0         (ld_col0),
      .ld_data         (ld_data),
      .ld_exp          (ld_exp),
      .cell_slot_busy  (cell_slot_busy[2*c +: 2]),
      .cell_x_size     (cell_x_size[40*c +: 40]),
      .cell_r_size     (cell_r_size[40*c +: 40]),
      .cell_idle       (cell_idle[c]),
      .clr_start       (clr_start),
      .clr_done        (clr_done[c]),
      .mv_start        (mv_start),
      .mv_done         (mv_done[c]),
      .mv_out_valid    (mv_valid[c]),
      .mv_out_col      (mv_col[7*c +: 7]),
      .mv_out_data     (mv_data[128*c +: 128]),
      .mv_in_valid     (mv_valid[SOURCE]),
      .mv_in_col       (mv_col[7*SOURCE +: 7]),
      .mv_in_data      (mv_data[128*SOURCE +: 128]),
      .blk_slot        (blk_slot),
      .ms_valid        (ms_valid[c]),
      .ms_length       (ms_length[90*c +: 90]),
      .cell_stg_req    (cell_stg_req[c]),
      .cell_stg_we     (cell_stg_we[c]),
      .cell_stg_addr   (cell_stg_addr[8*c +: 8]),
      .cell_stg_wdata  (cell_stg_wdata[128*c +: 128]),
      .cell_stg_gnt    (cell_stg_gnt[c]),
      .cell_stg_rvalid (cell_stg_rvalid[c]),
      .cell_stg_rdata  (stg_rdata),
      .ext_valid       (ext_valid[c]),
      .ext_we          (ext_we[c]),
      .ext_addr        (ext_addr[8*c +: 8]),
      .ext_wdata       (ext_wdata[128*c +: 128]),
      .ext_rdata       (ext_rdata[128*c +: 128])
    );
  end

  // BACK-SUBSTITUTION
  srif_backsub #(.NUM_CELLS(N)) u_backsub (
    .clk           (clk_core),
    .rst           (rst),
    .cg_force      (cg_force),
    .bs_start      (bs_start),
    .bs_apply      (bs_apply),
    .bs_size_valid (bs_size_valid),
    .bs_size_row   (bs_size_row),
    .bs_size_headroom (bs_size_headroom),
    .bs_done       (bs_done),
    .ext_valid     (bs_ext_valid),
    .ext_we        (ext_we),
    .ext_addr      (ext_addr),
    .ext_wdata     (ext_wdata),
    .ext_rdata     (ext_rdata),
    .rcp_valid     (bs_rcp_valid),
    .rcp_m         (rcp_m),
    .rcp_e         (rcp_e),
    .rcp_out_valid (rcp_out_valid),
    .rcp_out_m     (rcp_out_m),
    .rcp_out_e     (rcp_out_e),
    .inc_tdata     (inc_tdata),
    .inc_tlast     (inc_tlast),
    .inc_tvalid    (inc_tvalid),
    .inc_tready    (inc_tready)
  );

endmodule
