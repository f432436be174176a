// ============================================================================
// flinders_cov.sv  -  covariance engine top level
// ============================================================================

module flinders_cov
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic         snap_first,
  input  logic [3:0]   snap_ctx,
  input  logic [95:0]  snap_data,

  output logic         mat_valid,
  input  logic         mat_ready,
  output logic [127:0] mat_data,
  output logic [5:0]   mat_row,
  output logic [3:0]   mat_colgrp,
  output logic [3:0]   mat_ctx,
  output logic [3:0]   mat_mask,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_capture,
  input  logic         ring_shift,
  input  logic         ring_update,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int NCTX = contexts(LANES);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Registers that drive the schedule and weight tables see the core reset
  // only at clock edges. An asynchronous clear of their address or enable
  // could change a macro input inside its setup and hold window and disturb
  // table words, which outlive the reset.
  logic table_rst_n;

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_table_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (table_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // Scan chains are stitched by the flow
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic                    enable;
  logic [3:0][7:0]         cfg_base;
  logic [3:0][6:0]         cfg_count;
  logic [NCTX-1:0][1:0]    ctx_cfg;
  logic [NCTX-1:0][2:0]    ctx_len;
  logic [NCTX-1:0][3:0]    ctx_start;
  logic                    restart;
  logic                    apply_req;
  logic                    apply_grant;
  logic                    sched_access;
  logic                    sched_write;
  logic [7:0]              sched_addr;
  logic [63:0]             sched_wdata;
  logic [63:0]             sched_rdata;

  logic                    raw_free;
  logic [3:0]              raw_in_use;
  logic                    final_issue;
  logic [3:0]              final_ctx;
  logic [1:0]              final_cfg;
  logic [2:0]              final_len;
  logic                    final_drained;
  logic [LANES-1:0]        raw_write;
  logic [LANES-1:0][4:0]   raw_slot;
  logic [LANES-1:0][63:0]  raw_data;

  logic [3:0]              running_cfg;
  logic                    snapshot_stored;
  logic                    err_beat;
  logic                    err_context;
  logic                    err_slot_issue;
  logic                    err_slot_readout;

  logic                    weight_access;
  logic                    weight_write;
  logic [7:0]              weight_addr;
  logic [31:0]             weight_wdata;
  logic [31:0]             weight_rdata;

  logic                    store_free;
  logic                    store_write;
  logic [5:0]              store_lag;
  logic [31:0]             store_data;
  logic                    store_done;
  logic [3:0]              store_ctx;
  logic [LAGS-1:0]         store_select_lo;
  logic [LAGS-1:0]         store_select_hi;
  logic [31:0]             store_value_lo;
  logic [31:0]             store_value_hi;
  logic                    matrix_sent;

  logic                    req;
  logic                    ack;
  logic [74:0]             update_access;
  logic [1:0]              update_control;
  logic [59:0]             update_configuration;
  logic [9*NCTX-1:0]       update_context;
  logic                    status_req;
  logic                    status_ack;
  logic [42:0]             status_hold;
  logic [74:0]             hold_access;
  logic [59:0]             applied_configuration;
  logic [9*NCTX-1:0]       applied_context;

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  accumulation #(
    .LANES (LANES)
  ) u_accumulation (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .table_rst_n     (table_rst_n),
    .scan_en         (scan_en),
    .snap_valid      (snap_valid),
    .snap_ready      (snap_ready),
    .snap_first      (snap_first),
    .snap_ctx        (snap_ctx),
    .snap_data       (snap_data),
    .enable          (enable),
    .cfg_base        (cfg_base),
    .cfg_count       (cfg_count),
    .ctx_cfg         (ctx_cfg),
    .ctx_len         (ctx_len),
    .ctx_start       (ctx_start),
    .restart         (restart),
    .apply_req       (apply_req),
    .apply_grant     (apply_grant),
    .sched_access    (sched_access),
    .sched_write     (sched_write),
    .sched_addr      (sched_addr),
    .sched_wdata     (sched_wdata),
    .sched_rdata     (sched_rdata),
    .raw_free        (raw_free),
    .final_issue     (final_issue),
    .final_ctx       (final_ctx),
    .final_cfg       (final_cfg),
    .final_len       (final_len),
    .final_drained   (final_drained),
    .raw_write       (raw_write),
    .raw_slot        (raw_slot),
    .raw_data        (raw_data),
    .running_cfg     (running_cfg),
    .snapshot_stored (snapshot_stored),
    .err_beat        (err_beat),
    .err_context     (err_context),
    .err_slot        (err_slot_issue)
  );

  // --------------------------------------------------------------------------
  // Readout and matrix output
  // --------------------------------------------------------------------------

  readout #(
    .LANES (LANES)
  ) u_readout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .table_rst_n    (table_rst_n),
    .scan_en        (scan_en),
    .raw_write      (raw_write),
    .raw_slot       (raw_slot),
    .raw_data       (raw_data),
    .final_issue    (final_issue),
    .final_ctx      (final_ctx),
    .final_cfg      (final_cfg),
    .final_len      (final_len),
    .final_drained  (final_drained),
    .raw_free       (raw_free),
    .raw_in_use     (raw_in_use),
    .apply_grant    (apply_grant),
    .weight_access  (weight_access),
    .weight_write   (weight_write),
    .weight_addr    (weight_addr),
    .weight_wdata   (weight_wdata),
    .weight_rdata   (weight_rdata),
    .store_free     (store_free),
    .store_write    (store_write),
    .store_lag      (store_lag),
    .store_data     (store_data),
    .store_done     (store_done),
    .store_ctx      (store_ctx),
    .store_select_lo (store_select_lo),
    .store_select_hi (store_select_hi),
    .store_value_lo (store_value_lo),
    .store_value_hi (store_value_hi),
    .err_slot       (err_slot_readout)
  );

  matrix_stream u_matrix (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .store_free     (store_free),
    .store_write    (store_write),
    .store_lag      (store_lag),
    .store_data     (store_data),
    .store_done     (store_done),
    .store_ctx      (store_ctx),
    .store_select_lo (store_select_lo),
    .store_select_hi (store_select_hi),
    .store_value_lo (store_value_lo),
    .store_value_hi (store_value_hi),
    .mat_valid      (mat_valid),
    .mat_ready      (mat_ready),
    .mat_data       (mat_data),
    .mat_row        (mat_row),
    .mat_colgrp     (mat_colgrp),
    .mat_ctx        (mat_ctx),
    .mat_mask       (mat_mask),
    .matrix_sent    (matrix_sent)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  core_control #(
    .LANES (LANES)
  ) u_control (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .table_rst_n           (table_rst_n),
    .scan_en               (scan_en),
    .req                   (req),
    .ack                   (ack),
    .update_access         (update_access),
    .update_control        (update_control),
    .update_configuration  (update_configuration),
    .update_context        (update_context),
    .status_req            (status_req),
    .status_ack            (status_ack),
    .status_hold           (status_hold),
    .hold_access           (hold_access),
    .applied_configuration (applied_configuration),
    .applied_context       (applied_context),
    .enable                (enable),
    .cfg_base              (cfg_base),
    .cfg_count             (cfg_count),
    .ctx_cfg               (ctx_cfg),
    .ctx_len               (ctx_len),
    .ctx_start             (ctx_start),
    .restart               (restart),
    .apply_req             (apply_req),
    .apply_grant           (apply_grant),
    .sched_access          (sched_access),
    .sched_write           (sched_write),
    .sched_addr            (sched_addr),
    .sched_wdata           (sched_wdata),
    .sched_rdata           (sched_rdata),
    .weight_access         (weight_access),
    .weight_write          (weight_write),
    .weight_addr           (weight_addr),
    .weight_wdata          (weight_wdata),
    .weight_rdata          (weight_rdata),
    .running_cfg           (running_cfg),
    .raw_in_use            (raw_in_use),
    .snapshot_stored       (snapshot_stored),
    .matrix_sent           (matrix_sent),
    .err_beat              (err_beat),
    .err_context           (err_context),
    .err_slot_issue        (err_slot_issue),
    .err_slot_readout      (err_slot_readout)
  );

  control_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk              (ring_clk),
    .rst_n                 (ring_domain_rst_n),
    .scan_en               (scan_en),
    .ring_si               (ring_si),
    .ring_capture          (ring_capture),
    .ring_shift            (ring_shift),
    .ring_update           (ring_update),
    .ring_so               (ring_so),
    .update_access         (update_access),
    .update_control        (update_control),
    .update_configuration  (update_configuration),
    .update_context        (update_context),
    .req                   (req),
    .ack                   (ack),
    .status_req            (status_req),
    .status_ack            (status_ack),
    .status_hold           (status_hold),
    .hold_access           (hold_access),
    .applied_configuration (applied_configuration),
    .applied_context       (applied_context)
  );

endmodule
