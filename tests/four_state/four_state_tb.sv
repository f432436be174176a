// ==============================================================================
// four_state_tb.sv  -  control outputs known after reset
// ==============================================================================

`timescale 1ns/10ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.272;
  localparam real RING_PERIOD = 50.0;
  localparam int  CYCLES      = 50;

  // Inputs start at X and are set at the first reset
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic         snap_valid;
  logic         snap_first;
  logic [3:0]   snap_ctx;
  logic [95:0]  snap_data;
  logic         mat_ready;
  logic         ring_capture;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_si;

  wire  [7:0]   scan_out;
  wire          snap_ready;
  wire          mat_valid;
  wire  [127:0] mat_data;
  wire  [5:0]   mat_row;
  wire  [3:0]   mat_colgrp;
  wire  [3:0]   mat_ctx;
  wire  [3:0]   mat_mask;
  wire          ring_so;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Ring clock offset from the core clock, as the two are asynchronous
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  flinders_cov dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .snap_valid   (snap_valid),
    .snap_first   (snap_first),
    .snap_ctx     (snap_ctx),
    .snap_data    (snap_data),
    .snap_ready   (snap_ready),
    .mat_ready    (mat_ready),
    .mat_valid    (mat_valid),
    .mat_data     (mat_data),
    .mat_row      (mat_row),
    .mat_colgrp   (mat_colgrp),
    .mat_ctx      (mat_ctx),
    .mat_mask     (mat_mask),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_so      (ring_so),
    .ring_si      (ring_si)
  );

  // Outputs under check
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"snap_ready", "mat_valid", "ring_so", "mat_row", "mat_colgrp",
                              "mat_ctx", "mat_mask", "scan_out"};
  int    bad [OUTPUTS];
  int    samples;

  function automatic logic [7:0] output_value(int index);
    case (index)
      0: return {7'd0, snap_ready};
      1: return {7'd0, mat_valid};
      2: return {7'd0, ring_so};
      3: return {2'd0, mat_row};
      4: return {4'd0, mat_colgrp};
      5: return {4'd0, mat_ctx};
      6: return {4'd0, mat_mask};
      default: return scan_out;
    endcase
  endfunction

  task automatic sample();
    logic [7:0] value;
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      value = output_value(index);
      if ($isunknown(value)) begin
        if (bad[index] < 3)
          $display("%t %s = %b", $realtime, names[index], value);
        bad[index]++;
      end
    end
  endtask

  int status_bit = -1;

  initial begin
    if (!$value$plusargs("status_bit=%d", status_bit))
      status_bit = -1;
  end

  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  // Resets for their minimum lengths: 3 rising edges of clk, 2 of ring_clk
  initial begin
    #1;
    {snap_valid, snap_first, snap_ctx, snap_data, mat_ready} = '0;
    {ring_capture, ring_shift, ring_update, ring_si} = '0;
    {test_mode, scan_en, scan_in} = '0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // Samples mid-cycle on both clocks, from the release of both resets until
  // each clock has run its count of cycles
  int core_cycles = 0;
  int ring_cycles = 0;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    wait (core_released && ring_released);
    fork
      while (core_cycles < CYCLES) begin
        @(negedge clk);
        sample();
        core_cycles++;
      end
      while (ring_cycles < CYCLES) begin
        @(negedge ring_clk);
        sample();
        ring_cycles++;
      end
    join

    for (int index = 0; index < OUTPUTS; index++)
      if (bad[index] == 0)
        $display("PASS %s: known in all %0d samples", names[index], samples);
      else
        $display("FAIL %s: X or Z in %0d of %0d samples", names[index], bad[index], samples);
    if (status_bit >= 0)
      read_status_bit();
    $finish;
  end

  // One status bit read through the ring after both resets: a capture, then
  // one shift for each bit below it
  task automatic read_status_bit();
    logic value;
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift   = 1'b1;
    for (int bit_index = 0; bit_index < status_bit; bit_index++)
      @(negedge ring_clk);
    value      = ring_so;
    ring_shift = 1'b0;
    if ($isunknown(value))
      $display("FAIL status bit %0d: %b after both resets", status_bit, value);
    else
      $display("PASS status bit %0d: %b after both resets", status_bit, value);
  endtask

endmodule
