// ============================================================================
// flinders_cov_tb.sv  -  top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module flinders_cov_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int RING_MAX   = 384;
  localparam int OPS_MAX    = 4096;
  localparam int BEATS_MAX  = 8192;
  localparam int EXPECT_MAX = 65536;
  localparam int FRAMES_MAX = 1024;
  localparam int IMAGES_MAX = 2048;
  localparam int REPORT_MAX = 12;

  localparam real RING_PERIOD      = 50.0;
  localparam int  CORE_RESET_EDGES = 3;

  // Refresh bound of the status copy, in ring_clk cycles, and the depth of
  // the bench's own count history
  localparam int STATUS_AGE = 9;
  localparam int HISTORY    = 16;

  // Operations
  localparam int OP_END          = 8'h00;
  localparam int OP_SEND         = 8'h01;
  localparam int OP_WAIT_CYCLES  = 8'h03;
  localparam int OP_WAIT_SENT    = 8'h04;
  localparam int OP_QUIET        = 8'h06;
  localparam int OP_MAT_READY    = 8'h07;
  localparam int OP_CORE_RESET   = 8'h08;
  localparam int OP_RING_RESET   = 8'h09;
  localparam int OP_XFER         = 8'h0A;
  localparam int OP_FIRST_ACCESS = 8'h0B;
  localparam int OP_DISABLED     = 8'h0C;
  localparam int OP_MEASURE      = 8'h0D;
  localparam int OP_MATRIX_TIME  = 8'h0E;
  localparam int OP_BRANCHES     = 8'h0F;
  localparam int OP_MARK         = 8'h10;
  localparam int OP_RING_PULSE   = 8'h11;
  localparam int OP_UPDATE       = 8'h12;

  // Transfer flags
  localparam int XF_CAPTURE     = 0;
  localparam int XF_UPDATE      = 1;
  localparam int XF_CHECK       = 2;
  localparam int XF_ALTERNATIVE = 3;
  localparam int XF_BRANCH      = 4;
  localparam int XF_RANGE_SNAP  = 5;
  localparam int XF_RANGE_MAT   = 6;
  localparam int XF_SWEEP       = 8;
  localparam int XF_CORE_RESET  = 9;
  localparam int XF_REMEMBERED  = 10;
  localparam int XF_FIRST_COPY  = 11;

  // Core reset flags
  localparam int CR_RELEASE = 0;
  localparam int CR_SKIP    = 1;
  localparam int CR_CORE    = 2;

  // Beat flags
  localparam int BF_FIRST  = 112;
  localparam int BF_HOLD   = 113;
  localparam int BF_STORED = 114;

  // Ring fields
  localparam int ENABLE_BIT = 123;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b1;
  logic         snap_valid   = 1'b0;
  wire          snap_ready;
  logic         snap_first   = 1'b0;
  logic [3:0]   snap_ctx     = '0;
  logic [95:0]  snap_data    = '0;
  wire          mat_valid;
  logic         mat_ready    = 1'b0;
  wire  [127:0] mat_data;
  wire  [5:0]   mat_row;
  wire  [3:0]   mat_colgrp;
  wire  [3:0]   mat_ctx;
  wire  [3:0]   mat_mask;
  logic         ring_clk     = 1'b0;
  logic         ring_rst_n   = 1'b1;
  logic         ring_si      = 1'b0;
  wire          ring_so;
  logic         ring_capture = 1'b0;
  logic         ring_shift   = 1'b0;
  logic         ring_update  = 1'b0;
  wire  [7:0]   scan_out;

  flinders_cov dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .snap_valid   (snap_valid),
    .snap_ready   (snap_ready),
    .snap_first   (snap_first),
    .snap_ctx     (snap_ctx),
    .snap_data    (snap_data),
    .mat_valid    (mat_valid),
    .mat_ready    (mat_ready),
    .mat_data     (mat_data),
    .mat_row      (mat_row),
    .mat_colgrp   (mat_colgrp),
    .mat_ctx      (mat_ctx),
    .mat_mask     (mat_mask),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]         header [16];
  logic [255:0]        ops    [OPS_MAX];
  logic [127:0]        beats  [BEATS_MAX];
  logic [149:0]        expected_beats [EXPECT_MAX];
  logic [RING_MAX-1:0] frames [FRAMES_MAX];
  logic [RING_MAX-1:0] images [IMAGES_MAX];

  string test_name;
  int    ring_bits;
  int    op_count;
  int    beat_count;
  int    expect_count;
  int    watchdog_us;

  // ==========================================================================
  // State
  // ==========================================================================

  real core_period = 7.272;
  real core_half   = 3.636;

  // Cycle counts
  int unsigned cycle      = 0;
  int unsigned ring_edges = 0;

  // Checks
  int  mismatches   = 0;
  bit  core_checks  = 1'b0;
  bit  ring_checks  = 1'b0;
  bit  engine_off   = 1'b1;
  int  reset_edges  = 0;
  bit  stall_held   = 1'b0;
  logic [149:0] stall_value;

  // Sender
  int  send_index   = 0;
  int  send_limit   = 0;
  bit  presenting   = 1'b0;
  bit  gap_loaded   = 1'b0;
  int  gap_left     = 0;
  bit  hold_release = 1'b0;
  int unsigned accept_cycle [BEATS_MAX];

  // Receiver
  int  receive_count = 0;
  int unsigned receive_cycle [EXPECT_MAX];

  // Status counters seen by the bench, their values at recent ring edges,
  // and their range at the last capture
  int  stored_count   = 0;
  int  matrix_count   = 0;
  int  stored_history [HISTORY];
  int  matrix_history [HISTORY];
  int  stored_low     = 0;
  int  stored_high    = 0;
  int  matrix_low     = 0;
  int  matrix_high    = 0;

  // Matrix ready pattern
  int  ready_mode  = 0;
  int  ready_low   = 0;
  int  ready_high  = 0;
  int  ready_phase = 0;
  logic [31:0] ready_random = 32'h1;

  // Ring
  logic ring_so_edge = 1'b0;
  logic [RING_MAX-1:0] readout;
  int  branch       = 0;
  int  branch_old   = 0;
  int  branch_new   = 0;
  logic [63:0] remembered [2];
  int  op_index     = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= REPORT_MAX)
      $display("MISMATCH %0t op %0d: %s", $realtime, op_index, message);
    else if (mismatches == REPORT_MAX + 1)
      $display("MISMATCH further reports suppressed");
  endfunction

  function automatic string beat_text(input logic [149:0] value);
    return $sformatf("row %0d colgrp %0d ctx %0d mask %h data %h",
                     value[149:144], value[143:140], value[139:136],
                     value[135:132], value[127:0]);
  endfunction

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // Everything is sampled just before the rising edge and driven at the
  // falling edge, so a transfer is decided by the values the design sees.
  function automatic void core_sample();
    logic [149:0] got;

    got = {mat_row, mat_colgrp, mat_ctx, mat_mask, 4'h0, mat_data};

    // Reset
    if (!rst_n) begin
      if (core_checks && reset_edges > 0) begin
        if (snap_ready !== 1'b0)
          mismatch("snap_ready high during core reset");
        if (mat_valid !== 1'b0)
          mismatch("mat_valid high during core reset");
      end
      reset_edges++;
      stall_held = 1'b0;
      return;
    end
    reset_edges = 0;
    if (!core_checks)
      return;

    // Unknown outputs
    if ($isunknown({snap_ready, mat_valid}))
      mismatch("snap_ready or mat_valid unknown");
    if (mat_valid === 1'b1 && $isunknown({mat_row, mat_colgrp, mat_ctx, mat_mask}))
      mismatch("matrix tags unknown");

    // Enable
    if (engine_off && snap_ready !== 1'b0)
      mismatch("snap_ready high while the engine is disabled");

    // Stall
    if (stall_held && (mat_valid !== 1'b1 || got !== stall_value))
      mismatch($sformatf("mat_* changed while stalled: held %s, now valid %b %s",
                         beat_text(stall_value), mat_valid, beat_text(got)));
    stall_held  = (mat_valid === 1'b1) && !mat_ready;
    stall_value = got;

    // Snapshot beat
    if (snap_valid && snap_ready === 1'b1) begin
      accept_cycle[send_index] = cycle;
      if (beats[send_index][BF_STORED])
        stored_count++;
      send_index++;
      presenting = 1'b0;
    end

    // Matrix beat
    if (mat_valid === 1'b1 && mat_ready) begin
      if (receive_count >= expect_count) begin
        mismatch($sformatf("unexpected matrix beat %0d: %s", receive_count, beat_text(got)));
      end else begin
        if (got !== expected_beats[receive_count])
          mismatch($sformatf("matrix beat %0d\n  expected %s\n  got      %s",
                             receive_count, beat_text(expected_beats[receive_count]), beat_text(got)));
        receive_cycle[receive_count] = cycle;
        if (expected_beats[receive_count][149:144] == 6'd47 && expected_beats[receive_count][143:140] == 4'd11)
          matrix_count++;
      end
      receive_count++;
    end
  endfunction

  function automatic void core_drive();
    logic [127:0] beat;

    // Sender
    if (!presenting && send_index < send_limit) begin
      beat = beats[send_index];
      if (!gap_loaded) begin
        gap_left   = int'(beat[127:120]);
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (!beat[BF_HOLD] || hold_release) begin
        if (beat[BF_HOLD])
          hold_release = 1'b0;
        presenting = 1'b1;
        gap_loaded = 1'b0;
      end
    end
    if (presenting) begin
      beat       = beats[send_index];
      snap_valid = 1'b1;
      snap_first = beat[BF_FIRST];
      snap_ctx   = beat[99:96];
      snap_data  = beat[95:0];
    end else begin
      snap_valid = 1'b0;
      snap_first = 1'($urandom);
      snap_ctx   = 4'($urandom);
      snap_data  = {$urandom, $urandom, $urandom};
    end

    // Matrix ready
    case (ready_mode)
      0: mat_ready = 1'b1;
      1: mat_ready = 1'b0;
      2: begin
        ready_random = ready_random ^ (ready_random << 13);
        ready_random = ready_random ^ (ready_random >> 17);
        ready_random = ready_random ^ (ready_random << 5);
        mat_ready    = int'(ready_random[7:0]) < ready_high;
      end
      default: begin
        mat_ready   = ready_phase >= ready_low;
        ready_phase = (ready_phase + 1) % (ready_low + ready_high);
      end
    endcase
  endfunction

  task automatic core_clock();
    forever begin
      #(core_half);
      core_sample();
      clk = 1'b1;
      cycle++;
      #(core_half);
      core_drive();
      clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  function automatic void ring_sample();
    ring_so_edge = ring_so;
    if (!ring_checks)
      return;
    if ($isunknown(ring_so))
      mismatch("ring_so unknown");
    if (!ring_rst_n && ring_so !== 1'b0)
      mismatch("ring_so high during ring reset");
  endfunction

  task automatic ring_clock();
    // The ring starts off the core's phase, as an unrelated oscillator would.
    #(1.3);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_sample();
      ring_clk = 1'b1;
      ring_edges++;
      stored_history[ring_edges % HISTORY] = stored_count;
      matrix_history[ring_edges % HISTORY] = matrix_count;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Ring host
  // ==========================================================================

  function automatic bit in_range(input int value, input int low, input int high);
    return ((value - low) & 16'hFFFF) <= ((high - low) & 16'hFFFF);
  endfunction

  // Counters that move lie between the bench's own counts at the refresh
  // bound before the capture edge, less one for the counter's latency, and
  // at the capture edge.
  function automatic void capture_range();
    stored_low  = stored_history[(ring_edges - STATUS_AGE) % HISTORY] - 1;
    matrix_low  = matrix_history[(ring_edges - STATUS_AGE) % HISTORY] - 1;
    stored_high = stored_history[ring_edges % HISTORY];
    matrix_high = matrix_history[ring_edges % HISTORY];
  endfunction

  function automatic string segment_text(input logic [RING_MAX-1:0] image);
    logic [47:0]  status;
    logic [74:0]  access;
    logic [7:0]   control;
    logic [59:0]  configuration;
    logic [143:0] contexts;

    status        = image[47:0];
    access        = image[122:48];
    control       = image[130:123];
    configuration = image[190:131];
    contexts      = image[334:191];
    return $sformatf("status %h access %h control %h configuration %h context %h",
                     status, access, control, configuration, contexts);
  endfunction

  function automatic void check_readout(input logic [255:0] op);
    logic [23:0]         flags;
    logic [RING_MAX-1:0] mask;
    logic [RING_MAX-1:0] width;
    logic [RING_MAX-1:0] expected;
    logic [RING_MAX-1:0] other;
    int                  snapshots;
    int                  matrices;

    flags    = op[247:224];
    width    = (RING_MAX'(1) << ring_bits) - 1;
    mask     = (op[127:96] == 32'hFFFF_FFFF) ? width : images[op[127:96]] & width;
    expected = images[op[159:128]];
    other    = images[op[95:64]];

    // Where earlier outcomes decide a table word, the old image takes the
    // word that the bench last read back from that table.
    if (flags[XF_REMEMBERED])
      expected[122:59] = remembered[expected[50]];

    // Soon after a ring reset the ring may hold no status copy yet, and then
    // reads zero status with status_valid low.
    if (flags[XF_FIRST_COPY]) begin
      if (readout[42] == 1'b0) begin
        expected[42:0] = '0;
        $display("NOTE %0t: capture before the first status copy", $realtime);
      end else begin
        $display("NOTE %0t: capture of the first status copy", $realtime);
      end
    end

    if (flags[XF_ALTERNATIVE]) begin
      if (((readout ^ expected) & mask) == '0) begin
        branch = 0;
        branch_old++;
        $display("NOTE %0t: update %0d not applied", $realtime, branch_old + branch_new);
      end else if (((readout ^ other) & mask) == '0) begin
        branch = 1;
        branch_new++;
        $display("NOTE %0t: update %0d applied", $realtime, branch_old + branch_new);
      end else begin
        branch = 0;
        mismatch($sformatf("capture neither old nor new\n  old      %s\n  new      %s\n  got      %s",
                           segment_text(expected & mask), segment_text(other & mask),
                           segment_text(readout & mask)));
      end
    end else begin
      if (flags[XF_BRANCH] && branch == 1)
        expected = other;
      if (((readout ^ expected) & mask) != '0)
        mismatch($sformatf("capture\n  expected %s\n  got      %s\n  unmasked %s",
                           segment_text(expected & mask), segment_text(readout & mask),
                           segment_text(readout)));
    end

    if (readout[49:48] == 2'd1)
      remembered[readout[50]] = readout[122:59];

    snapshots = int'(readout[15:0]);
    matrices  = int'(readout[31:16]);
    if (flags[XF_RANGE_SNAP] && !in_range(snapshots, stored_low, stored_high))
      mismatch($sformatf("status snapshots %0d outside %0d to %0d",
                         snapshots, stored_low, stored_high));
    if (flags[XF_RANGE_MAT] && !in_range(matrices, matrix_low, matrix_high))
      mismatch($sformatf("status matrices %0d outside %0d to %0d",
                         matrices, matrix_low, matrix_high));
  endfunction

  task automatic ring_transfer(input logic [255:0] op);
    logic [23:0]         flags;
    logic [RING_MAX-1:0] frame;
    real                 delay;

    flags = op[247:224];
    frame = frames[op[191:160]];
    delay = real'(op[31:0]) / 1000.0;
    @(negedge ring_clk);

    // Capture
    if (flags[XF_CAPTURE]) begin
      ring_capture = 1'b1;
      @(negedge ring_clk);
      ring_capture = 1'b0;
      capture_range();
    end

    // Shift, bit 0 first
    readout = '0;
    for (int k = 0; k < ring_bits; k++) begin
      ring_shift = 1'b1;
      ring_si    = frame[k];
      @(negedge ring_clk);
      readout[k] = ring_so_edge;
    end
    ring_shift = 1'b0;
    ring_si    = 1'b0;
    if (flags[XF_CHECK])
      check_readout(op);

    // Update
    if (flags[XF_UPDATE]) begin
      ring_update = 1'b1;
      if (frame[ENABLE_BIT])
        engine_off = 1'b0;
      if (flags[XF_SWEEP]) begin
        // Ring reset a set time after the update edge, anywhere in the handshake
        @(posedge ring_clk);
        fork
          begin
            @(negedge ring_clk);
            ring_update = 1'b0;
          end
          begin
            #(delay);
            ring_rst_n = 1'b0;
          end
        join
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end else if (flags[XF_CORE_RESET]) begin
        // Core reset of minimum length while the update is still pending
        @(posedge ring_clk);
        fork
          begin
            @(negedge ring_clk);
            ring_update = 1'b0;
          end
          begin
            #(delay);
            rst_n        = 1'b0;
            stored_count = 0;
            matrix_count = 0;
            repeat (CORE_RESET_EDGES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
          end
        join
      end else begin
        @(negedge ring_clk);
        ring_update = 1'b0;
      end
    end

    repeat (int'(op[223:192])) @(negedge ring_clk);
  endtask

  // A shift on the 2nd edge after the ring reset must be ignored and one on
  // the 3rd must act. The first pass reads back zeros only if the 2nd edge
  // did nothing, and the second pass reads back the frame only if the 3rd
  // edge shifted its bit 0.
  task automatic ring_first_access(input logic [255:0] op);
    logic [RING_MAX-1:0] frame;
    logic [RING_MAX-1:0] width;

    frame = frames[op[191:160]];
    width = (RING_MAX'(1) << ring_bits) - 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    if (op[224 + CR_CORE]) begin
      core_reset_assert(op);
      fork
        core_reset_release(CORE_RESET_EDGES);
      join_none
    end
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);

    ring_shift = 1'b1;
    ring_si    = 1'b1;
    @(negedge ring_clk);

    for (int pass = 0; pass < 2; pass++) begin
      readout = '0;
      for (int k = 0; k < ring_bits; k++) begin
        ring_si = frame[k];
        @(negedge ring_clk);
        readout[k] = ring_so_edge;
      end
      if (pass == 0 && readout != '0)
        mismatch($sformatf("shift on the 2nd ring edge after reset acted: %s", segment_text(readout)));
      if (pass == 1 && readout != (frame & width))
        mismatch($sformatf("shift on the 3rd ring edge after reset lost\n  expected %s\n  got      %s",
                           segment_text(frame & width), segment_text(readout)));
    end
    ring_shift = 1'b0;
    ring_si    = 1'b0;

    ring_update = 1'b1;
    if (frame[ENABLE_BIT])
      engine_off = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (int'(op[223:192])) @(negedge ring_clk);
  endtask

  // Update of the frame already in the ring, without a shift, so that it
  // can be timed against the snapshot traffic
  task automatic ring_update_only(input logic [255:0] op);
    @(negedge ring_clk);
    ring_update = 1'b1;
    if (frames[op[191:160]][ENABLE_BIT])
      engine_off = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (int'(op[223:192])) @(negedge ring_clk);
  endtask

  task automatic ring_pulse(input logic [255:0] op);
    @(negedge ring_clk);
    ring_capture = op[192];
    ring_shift   = op[193];
    ring_update  = op[194];
    repeat (int'(op[191:160])) @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
  endtask

  task automatic ring_reset(input int edges, input int idle);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (idle) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts the core reset at once. Beats of matrices that it cuts off are
  // skipped, and a held snapshot beat may be released into it.
  function automatic void core_reset_assert(input logic [255:0] op);
    rst_n = 1'b0;
    if (op[224 + CR_RELEASE])
      hold_release = 1'b1;
    if (op[224 + CR_SKIP]) begin
      if (receive_count > int'(op[159:128]))
        mismatch($sformatf("%0d matrix beats before the core reset, expected at most %0d",
                           receive_count, op[159:128]));
      else if (receive_count < int'(op[159:128]))
        $display("NOTE %0t: core reset cuts off matrix beats %0d to %0d",
                 $realtime, receive_count, int'(op[159:128]) - 1);
      receive_count = int'(op[159:128]);
    end
    engine_off   = 1'b1;
    stored_count = 0;
    matrix_count = 0;
  endfunction

  task automatic core_reset_release(input int edges);
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input logic [255:0] op);
    @(negedge clk);
    core_reset_assert(op);
    core_reset_release(int'(op[223:192]));
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic string figure_name(input int code);
    case (code)
      0:       return "FIGURE snapshot_cycles";
      1:       return "FIGURE matrix_cycles";
      2:       return "MEASURE single_context_snapshot_cycles";
      3:       return "MEASURE aligned_snapshot_cycles";
      8:       return "MEASURE balanced_snapshot_cycles";
      9:       return "MEASURE update_snapshot_cycles";
      6:       return "FIGURE workload_start_ns";
      7:       return "FIGURE workload_end_ns";
      default: return "MEASURE value";
    endcase
  endfunction

  // Mean cycles between accepted snapshots, from the last beat of one
  // snapshot to the last beat of a later one. Bounds are in tenths.
  function automatic void measure(input logic [255:0] op);
    int unsigned first;
    int unsigned last;
    int unsigned count;
    int unsigned upper;
    int unsigned lower;
    longint      cycles;

    first  = op[223:192];
    last   = op[191:160];
    count  = op[159:128];
    upper  = op[127:96];
    lower  = op[63:32];
    cycles = longint'(accept_cycle[last]) - longint'(accept_cycle[first]);
    $display("%s %0.1f", figure_name(int'(op[95:64])), real'(cycles) / real'(count));
    if (upper != 0 && cycles * 10 > longint'(upper) * count)
      mismatch($sformatf("%0d cycles for %0d snapshots, above %0.1f per snapshot",
                         cycles, count, real'(upper) / 10.0));
    if (lower != 0 && cycles * 10 < longint'(lower) * count)
      mismatch($sformatf("%0d cycles for %0d snapshots, below %0.1f per snapshot",
                         cycles, count, real'(lower) / 10.0));
  endfunction

  function automatic void matrix_time(input logic [255:0] op);
    int unsigned first;
    int unsigned count;
    int unsigned expected;
    int unsigned span;
    int unsigned worst;

    first    = op[223:192];
    count    = op[191:160];
    expected = op[159:128];
    worst    = 0;
    for (int m = 0; m < int'(count); m++) begin
      span = receive_cycle[first + 312 * m + 311] - receive_cycle[first + 312 * m] + 1;
      if (span > worst)
        worst = span;
    end
    $display("%s %0d", figure_name(int'(op[95:64])), worst);
    if (worst != expected)
      mismatch($sformatf("a matrix took %0d cycles, expected %0d", worst, expected));
  endfunction

  // ==========================================================================
  // Operations
  // ==========================================================================

  task automatic run_op(input logic [255:0] op);
    int a;
    int b;
    int c;

    a = int'(op[223:192]);
    b = int'(op[191:160]);
    c = int'(op[159:128]);
    case (int'(op[255:248]))
      OP_SEND:         send_limit = a;
      OP_WAIT_CYCLES:  repeat (a) @(negedge clk);
      OP_WAIT_SENT:    wait (send_index >= a);
      OP_QUIET: begin
        wait (send_index >= send_limit);
        wait (receive_count >= a);
        repeat (b) @(negedge clk);
        if (receive_count != a)
          mismatch($sformatf("%0d matrix beats received, expected %0d", receive_count, a));
      end
      OP_MAT_READY: begin
        @(negedge clk);
        ready_mode   = a;
        ready_low    = b;
        ready_high   = c;
        ready_phase  = 0;
        if (a == 2) begin
          ready_high   = b;
          ready_random = (c == 0) ? 32'h1 : c;
        end
      end
      OP_CORE_RESET:   core_reset(op);
      OP_RING_RESET:   ring_reset(a, b);
      OP_XFER:         ring_transfer(op);
      OP_FIRST_ACCESS: ring_first_access(op);
      OP_RING_PULSE:   ring_pulse(op);
      OP_UPDATE:       ring_update_only(op);
      OP_DISABLED:     engine_off = 1'b1;
      OP_MEASURE:      measure(op);
      OP_MATRIX_TIME:  matrix_time(op);
      OP_BRANCHES: begin
        $display("MEASURE ring_reset_sweep old %0d new %0d", branch_old, branch_new);
        if (branch_old < a || branch_new < b)
          mismatch($sformatf("sweep gave %0d old and %0d new outcomes, expected at least %0d and %0d",
                             branch_old, branch_new, a, b));
      end
      OP_MARK:         $display("%s %0d", figure_name(a), longint'($time));
      default:         mismatch($sformatf("unknown operation %h", op[255:248]));
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    if (send_index != beat_count)
      mismatch($sformatf("%0d of %0d snapshot beats accepted", send_index, beat_count));
    if (receive_count != expect_count)
      mismatch($sformatf("%0d of %0d matrix beats received", receive_count, expect_count));
    $display("RESULT %s: %0d snapshot beats, %0d matrix beats, %0d mismatches, %0d cycles",
             test_name, send_index, receive_count, mismatches, cycle);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    #(real'(watchdog_us) * 1000.0);
    mismatch($sformatf("watchdog after %0d us", watchdog_us));
    $display("RESULT %s: stopped at op %0d (code %h), %0d of %0d beats sent, %0d of %0d matrix beats",
             test_name, op_index, ops[op_index][255:248], send_index, send_limit,
             receive_count, expect_count);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string folder;

    $timeformat(-9, 3, " ns", 0);

    // Case files
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("period_ns=%f", core_period))
      core_half = core_period / 2.0;
    folder = {"tests/cases/", test_name, "/"};
    for (int k = 0; k < 16; k++)
      header[k] = 32'hFFFF_FFFF;
    $readmemh({folder, "header.hex"}, header);
    if (header[0] == 32'hFFFF_FFFF || header[0] > RING_MAX || header[2] > OPS_MAX
        || header[3] > BEATS_MAX || header[4] > EXPECT_MAX || header[5] > FRAMES_MAX
        || header[6] > IMAGES_MAX) begin
      $display("case %s missing or too large", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    ring_bits    = header[0];
    op_count     = header[2];
    beat_count   = header[3];
    expect_count = header[4];
    watchdog_us  = header[7];
    $readmemh({folder, "ops.hex"}, ops);
    if (beat_count > 0)
      $readmemh({folder, "beats.hex"}, beats);
    if (expect_count > 0)
      $readmemh({folder, "expect.hex"}, expected_beats);
    if (header[5] > 0)
      $readmemh({folder, "frames.hex"}, frames);
    if (header[6] > 0)
      $readmemh({folder, "images.hex"}, images);
    $display("CASE %s: %0d operations, %0d snapshot beats, %0d matrix beats, clk %0.3f ns",
             test_name, op_count, beat_count, expect_count, core_period);

    fork
      core_clock();
      ring_clock();
      watchdog();
    join_none

    // Power-on reset of both domains
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_checks = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_checks = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // Operations
    for (op_index = 0; op_index < op_count; op_index++) begin
      if (int'(ops[op_index][255:248]) == OP_END)
        break;
      run_op(ops[op_index]);
    end
    finish_run();
  end

endmodule
