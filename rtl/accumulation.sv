// ============================================================================
// accumulation.sv  -  snapshot input to lag sums and raw buffer writes
// ============================================================================

module accumulation
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            table_rst_n,
  input  logic                            scan_en,

  input  logic                            snap_valid,
  output logic                            snap_ready,
  input  logic                            snap_first,
  input  logic [3:0]                      snap_ctx,
  input  logic [95:0]                     snap_data,

  input  logic                            enable,
  input  logic [3:0][7:0]                 cfg_base,
  input  logic [3:0][6:0]                 cfg_count,
  input  logic [contexts(LANES)-1:0][1:0] ctx_cfg,
  input  logic [contexts(LANES)-1:0][2:0] ctx_len,
  input  logic [contexts(LANES)-1:0][3:0] ctx_start,
  input  logic                            restart,

  input  logic                            apply_req,
  output logic                            apply_grant,

  input  logic                            sched_access,
  input  logic                            sched_write,
  input  logic [7:0]                      sched_addr,
  input  logic [63:0]                     sched_wdata,
  output logic [63:0]                     sched_rdata,

  input  logic                            raw_free,
  output logic                            final_issue,
  output logic [3:0]                      final_ctx,
  output logic [1:0]                      final_cfg,
  output logic [2:0]                      final_len,
  output logic                            final_drained,
  output logic [LANES-1:0]                raw_write,
  output logic [LANES-1:0][4:0]           raw_slot,
  output logic [LANES-1:0][63:0]          raw_data,

  output logic [3:0]                      running_cfg,
  output logic                            snapshot_stored,
  output logic                            err_beat,
  output logic                            err_context,
  output logic                            err_slot
);

  // --------------------------------------------------------------------------
  // Snapshot buffer and issue
  // --------------------------------------------------------------------------

  logic                   head_available;
  logic                   head_half;
  logic [3:0]             head_ctx;
  logic                   issue_start;
  logic                   issue_release;
  logic                   release_half;
  logic                   select_half;
  logic [LANES-1:0][3:0]  select_i;
  logic [LANES-1:0][3:0]  select_j;
  logic [LANES-1:0][23:0] element_a;
  logic [LANES-1:0][23:0] element_b;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][7:0]  lane_word;
  logic [LANES-1:0][4:0]  lane_slot;
  logic [LANES-1:0]       lane_clear;
  logic [LANES-1:0]       lane_forward;
  logic                   lane_last;
  logic [LANES-1:0]       bank_drained;

  snapshot_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .snap_valid      (snap_valid),
    .snap_ready      (snap_ready),
    .snap_first      (snap_first),
    .snap_ctx        (snap_ctx),
    .snap_data       (snap_data),
    .enable          (enable),
    .apply_grant     (apply_grant),
    .head_available  (head_available),
    .head_half       (head_half),
    .head_ctx        (head_ctx),
    .issue_start     (issue_start),
    .issue_release   (issue_release),
    .release_half    (release_half),
    .select_half     (select_half),
    .select_i        (select_i),
    .select_j        (select_j),
    .element_a       (element_a),
    .element_b       (element_b),
    .snapshot_stored (snapshot_stored),
    .err_beat        (err_beat),
    .err_context     (err_context)
  );

  issue_sequencer #(
    .LANES (LANES)
  ) u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .table_rst_n    (table_rst_n),
    .scan_en        (scan_en),
    .cfg_base       (cfg_base),
    .cfg_count      (cfg_count),
    .ctx_cfg        (ctx_cfg),
    .ctx_len        (ctx_len),
    .ctx_start      (ctx_start),
    .restart        (restart),
    .apply_req      (apply_req),
    .apply_grant    (apply_grant),
    .sched_access   (sched_access),
    .sched_write    (sched_write),
    .sched_addr     (sched_addr),
    .sched_wdata    (sched_wdata),
    .sched_rdata    (sched_rdata),
    .raw_free       (raw_free),
    .final_issue    (final_issue),
    .final_ctx      (final_ctx),
    .final_cfg      (final_cfg),
    .final_len      (final_len),
    .head_available (head_available),
    .head_half      (head_half),
    .head_ctx       (head_ctx),
    .issue_start    (issue_start),
    .issue_release  (issue_release),
    .release_half   (release_half),
    .select_half    (select_half),
    .select_i       (select_i),
    .select_j       (select_j),
    .lane_valid     (lane_valid),
    .lane_word      (lane_word),
    .lane_slot      (lane_slot),
    .lane_clear     (lane_clear),
    .lane_forward   (lane_forward),
    .lane_last      (lane_last),
    .running_cfg    (running_cfg),
    .err_slot       (err_slot)
  );

  // --------------------------------------------------------------------------
  // Lane 0
  // --------------------------------------------------------------------------

  logic               product0_valid;
  logic [7:0]         product0_word;
  logic [4:0]         product0_slot;
  logic               product0_clear;
  logic               product0_forward;
  logic               product0_last;
  logic signed [24:0] product0_real;
  logic signed [24:0] product0_imag;

  product_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (lane_valid[0]),
    .in_word     (lane_word[0]),
    .in_slot     (lane_slot[0]),
    .in_clear    (lane_clear[0]),
    .in_forward  (lane_forward[0]),
    .in_last     (lane_last),
    .element_a   (element_a[0]),
    .element_b   (element_b[0]),
    .out_valid   (product0_valid),
    .out_word    (product0_word),
    .out_slot    (product0_slot),
    .out_clear   (product0_clear),
    .out_forward (product0_forward),
    .out_last    (product0_last),
    .out_real    (product0_real),
    .out_imag    (product0_imag)
  );

  scatter_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (product0_valid),
    .in_word    (product0_word),
    .in_slot    (product0_slot),
    .in_clear   (product0_clear),
    .in_forward (product0_forward),
    .in_last    (product0_last),
    .drained    (bank_drained[0]),
    .in_real    (product0_real),
    .in_imag    (product0_imag),
    .raw_write  (raw_write[0]),
    .raw_slot   (raw_slot[0]),
    .raw_data   (raw_data[0])
  );

  // --------------------------------------------------------------------------
  // Lane 1
  // --------------------------------------------------------------------------

  logic               product1_valid;
  logic [7:0]         product1_word;
  logic [4:0]         product1_slot;
  logic               product1_clear;
  logic               product1_forward;
  logic               product1_last;
  logic signed [24:0] product1_real;
  logic signed [24:0] product1_imag;

  product_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (lane_valid[1]),
    .in_word     (lane_word[1]),
    .in_slot     (lane_slot[1]),
    .in_clear    (lane_clear[1]),
    .in_forward  (lane_forward[1]),
    .in_last     (lane_last),
    .element_a   (element_a[1]),
    .element_b   (element_b[1]),
    .out_valid   (product1_valid),
    .out_word    (product1_word),
    .out_slot    (product1_slot),
    .out_clear   (product1_clear),
    .out_forward (product1_forward),
    .out_last    (product1_last),
    .out_real    (product1_real),
    .out_imag    (product1_imag)
  );

  scatter_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (product1_valid),
    .in_word    (product1_word),
    .in_slot    (product1_slot),
    .in_clear   (product1_clear),
    .in_forward (product1_forward),
    .in_last    (product1_last),
    .drained    (bank_drained[1]),
    .in_real    (product1_real),
    .in_imag    (product1_imag),
    .raw_write  (raw_write[1]),
    .raw_slot   (raw_slot[1]),
    .raw_data   (raw_data[1])
  );

  if (LANES > 2) begin : gen_lane2
    // --------------------------------------------------------------------------
    // Lane 2
    // --------------------------------------------------------------------------
  
    logic               product2_valid;
    logic [7:0]         product2_word;
    logic [4:0]         product2_slot;
    logic               product2_clear;
    logic               product2_forward;
    logic               product2_last;
    logic signed [24:0] product2_real;
    logic signed [24:0] product2_imag;
  
    product_lane u_lane2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (lane_valid[2]),
      .in_word     (lane_word[2]),
      .in_slot     (lane_slot[2]),
      .in_clear    (lane_clear[2]),
      .in_forward  (lane_forward[2]),
      .in_last     (lane_last),
      .element_a   (element_a[2]),
      .element_b   (element_b[2]),
      .out_valid   (product2_valid),
      .out_word    (product2_word),
      .out_slot    (product2_slot),
      .out_clear   (product2_clear),
      .out_forward (product2_forward),
      .out_last    (product2_last),
      .out_real    (product2_real),
      .out_imag    (product2_imag)
    );
  
    scatter_bank u_bank2 (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (product2_valid),
      .in_word    (product2_word),
      .in_slot    (product2_slot),
      .in_clear   (product2_clear),
      .in_forward (product2_forward),
      .in_last    (product2_last),
      .drained    (bank_drained[2]),
      .in_real    (product2_real),
      .in_imag    (product2_imag),
      .raw_write  (raw_write[2]),
      .raw_slot   (raw_slot[2]),
      .raw_data   (raw_data[2])
    );
  end

  // Every bank has made its last raw write of the final snapshot
  assign final_drained = &bank_drained;

endmodule
