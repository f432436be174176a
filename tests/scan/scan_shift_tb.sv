// ==============================================================================
// scan_shift_tb.sv  -  scan shift of the stitched netlist
// ==============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;

  // Longest chain, at least 64 so that a short or untraced chain still runs
  function automatic int longest();
    int result = 64;
    for (int k = 0; k < 8; k++)
      if (traced_length(k) > result)
        result = traced_length(k);
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + 8;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          snap_ready;
  wire          mat_valid;
  wire  [127:0] mat_data;
  wire  [5:0]   mat_row;
  wire  [3:0]   mat_colgrp;
  wire  [3:0]   mat_ctx;
  wire  [3:0]   mat_mask;
  wire          ring_so;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  flinders_cov dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .snap_valid   (1'b0),
    .snap_first   (1'b0),
    .snap_ctx     (4'd0),
    .snap_data    (96'd0),
    .snap_ready   (snap_ready),
    .mat_ready    (1'b0),
    .mat_valid    (mat_valid),
    .mat_data     (mat_data),
    .mat_row      (mat_row),
    .mat_colgrp   (mat_colgrp),
    .mat_ctx      (mat_ctx),
    .mat_mask     (mat_mask),
    .ring_capture (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_so      (ring_so),
    .ring_si      (1'b0)
  );

  // Pattern and results, per chain
  bit   [31:0] lfsr [8];
  bit          sent [8][CYCLES];
  int          measured [8];
  int          compared [8];
  int          errors [8];
  int          unknown [8];
  logic        seen;

  initial begin
    for (int k = 0; k < 8; k++) begin
      lfsr[k] = 32'h1ace_b00c ^ (32'h9e37_79b9 * (k + 1));
      measured[k] = -1;
      compared[k] = 0;
      errors[k] = 0;
      unknown[k] = 0;
    end

    // Reset, then shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // A single 1 leads each pattern. Until it arrives, scan_out shows what
    // the chain held after reset, which is 0 or X and never 1, so the first 1
    // gives the measured length.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < 8; k++) begin
        seen = scan_out[k];
        if ($isunknown(seen) && cycle >= traced_length(k))
          unknown[k]++;
        if (measured[k] < 0) begin
          if (seen === 1'b1)
            measured[k] = cycle;
        end
        if (measured[k] >= 0) begin
          compared[k]++;
          if (seen !== sent[k][cycle - measured[k]]) begin
            if (errors[k] < 5)
              $display("chain %0d: bit %0d read %b, sent %b", k, cycle - measured[k],
                       seen, sent[k][cycle - measured[k]]);
            errors[k]++;
          end
        end
      end

      for (int k = 0; k < 8; k++) begin
        if (cycle == 0) begin
          sent[k][cycle] = 1'b1;
        end else begin
          sent[k][cycle] = lfsr[k][0];
          lfsr[k] = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'h8020_0003 : 32'h0);
        end
        scan_in[k] = sent[k][cycle];
      end
      @(negedge clk);
    end

    // Verdict per chain
    for (int k = 0; k < 8; k++) begin
      if (traced_length(k) == 0)
        $display("FAIL chain %0d: no chain traced in the netlist", k);
      else if (measured[k] < 0)
        $display("FAIL chain %0d: leading 1 not seen in %0d cycles (traced %0d), X in %0d", k,
                 CYCLES, traced_length(k), unknown[k]);
      else if (measured[k] != traced_length(k))
        $display("FAIL chain %0d: measured length %0d, traced %0d", k, measured[k],
                 traced_length(k));
      else if (errors[k] != 0 || compared[k] <= measured[k])
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong", k, measured[k], errors[k],
                 compared[k]);
      else
        $display("PASS chain %0d: length %0d, %0d bits returned exactly", k, measured[k],
                 compared[k]);
    end
    $finish;
  end

endmodule
