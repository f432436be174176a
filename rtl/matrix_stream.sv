// ============================================================================
// matrix_stream.sv  -  matrix store and upper-triangle streamer
// ============================================================================

module matrix_stream
  import flinders_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         store_free,
  input  logic         store_write,
  input  logic [5:0]   store_lag,
  input  logic [31:0]  store_data,
  input  logic         store_done,
  input  logic [3:0]   store_ctx,
  input  logic [LAGS-1:0] store_select_lo,
  input  logic [LAGS-1:0] store_select_hi,
  output logic [31:0]  store_value_lo,
  output logic [31:0]  store_value_hi,

  output logic         mat_valid,
  input  logic         mat_ready,
  output logic [127:0] mat_data,
  output logic [5:0]   mat_row,
  output logic [3:0]   mat_colgrp,
  output logic [3:0]   mat_ctx,
  output logic [3:0]   mat_mask,

  output logic         matrix_sent
);

  localparam int GROUPS   = LAGS / 4;
  localparam int LAST_ROW = LAGS - 1;

  // --------------------------------------------------------------------------
  // Work buffer
  // --------------------------------------------------------------------------

  // The scaler fills the work buffer. A full work buffer moves to the stream
  // buffer in one cycle once the streamer has read the last group of the
  // matrix before, so two matrices are held without a buffer select.
  logic        work_full;
  logic [3:0]  work_ctx;
  logic        stream_busy;
  logic        copy;
  logic [31:0] work [LAGS];

  assign store_free = !work_full;

  // Pass 1 writes every lag before a matrix is read, so neither buffer
  // needs a reset. One clock gate per word, so the words need no load
  // enable.
  for (genvar lag = 0; lag < LAGS; lag++) begin : work_word
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write && (store_lag == 6'(lag))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= store_data;
    end

    assign work[lag] = value;
  end

  // Scaler reads for hole ends, on one-hot selects that are zero for a lag
  // of 48 and above
  always_comb begin
    store_value_lo = '0;
    store_value_hi = '0;
    for (int lag = 0; lag < LAGS; lag++) begin
      store_value_lo = store_value_lo | (work[lag] & {32{store_select_lo[lag]}});
      store_value_hi = store_value_hi | (work[lag] & {32{store_select_hi[lag]}});
    end
  end

  // --------------------------------------------------------------------------
  // Stream buffer
  // --------------------------------------------------------------------------

  logic        advance;
  logic        count_valid;
  logic        matrix_end;
  logic        stream_clk;
  logic [31:0] stream [LAGS];

  assign copy = work_full && (!stream_busy || (count_valid && matrix_end && advance));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_full   <= 1'b0;
      work_ctx    <= '0;
      stream_busy <= 1'b0;
    end else begin
      if (store_done) begin
        work_full <= 1'b1;
        work_ctx  <= store_ctx;
      end else if (copy) begin
        work_full <= 1'b0;
      end
      if (copy) begin
        stream_busy <= 1'b1;
      end else if (count_valid && matrix_end && advance) begin
        stream_busy <= 1'b0;
      end
    end
  end

  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream <= work;
  end

  // --------------------------------------------------------------------------
  // Beat counter
  // --------------------------------------------------------------------------

  logic [3:0] count_ctx;
  logic [5:0] count_row;
  logic [3:0] count_colgrp;
  logic [3:0] count_group;
  logic       row_end;
  logic [5:0] next_row;

  assign row_end    = (count_colgrp == 4'(GROUPS - 1));
  assign matrix_end = row_end && (count_row == 6'(LAST_ROW));
  assign next_row   = count_row + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid  <= 1'b0;
      count_ctx    <= '0;
      count_row    <= '0;
      count_colgrp <= '0;
      count_group  <= '0;
    end else if (copy) begin
      count_valid  <= 1'b1;
      count_ctx    <= work_ctx;
      count_row    <= '0;
      count_colgrp <= '0;
      count_group  <= '0;
    end else if (advance && count_valid) begin
      if (matrix_end) begin
        count_valid <= 1'b0;
      end else if (row_end) begin
        count_row    <= next_row;
        count_colgrp <= next_row[5:2];
        count_group  <= '0;
      end else begin
        count_colgrp <= count_colgrp + 4'd1;
        count_group  <= count_group + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group read
  // --------------------------------------------------------------------------

  // Group g holds lags 4g to 4g+3. A beat needs the group read for it and
  // the one read for the beat before, which is zero at the start of a row.
  logic [127:0] group_word;
  logic         group_valid;
  logic [127:0] group_current;
  logic [127:0] group_previous;
  logic [5:0]   group_row;
  logic [3:0]   group_colgrp;
  logic [3:0]   group_ctx;
  logic         group_first;
  logic         group_last;

  always_comb begin
    group_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (count_group == 4'(g)) begin
        for (int k = 0; k < 4; k++) begin
          group_word[32*k +: 32] = stream[4*g+k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid    <= 1'b0;
      group_current  <= '0;
      group_previous <= '0;
      group_row      <= '0;
      group_colgrp   <= '0;
      group_ctx      <= '0;
      group_first    <= 1'b0;
      group_last     <= 1'b0;
    end else if (advance) begin
      group_valid    <= count_valid;
      group_current  <= group_word;
      group_previous <= (count_group == '0) ? '0 : group_current;
      group_row      <= count_row;
      group_colgrp   <= count_colgrp;
      group_ctx      <= count_ctx;
      group_first    <= (count_group == '0);
      group_last     <= matrix_end;
    end
  end

  // --------------------------------------------------------------------------
  // Lane rotate
  // --------------------------------------------------------------------------

  // Lane k carries lag 4g + k - r. With m = r mod 4, lanes below m take the
  // previous group and the others the current one.
  logic [1:0]   rotate;
  logic [127:0] beat_data;
  logic [3:0]   beat_mask;

  assign rotate = group_row[1:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k < int'(rotate)) begin
        beat_data[32*k +: 32] = group_previous[32*(4 + k - int'(rotate)) +: 32];
      end else begin
        beat_data[32*k +: 32] = group_current[32*(k - int'(rotate)) +: 32];
      end
      beat_mask[k] = !group_first || (k >= int'(rotate));
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  // mat_ready reaches only the load enables of the output and skid
  // registers. The stages before them advance on the skid state alone.
  logic         output_load;
  logic         output_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [5:0]   skid_row;
  logic [3:0]   skid_colgrp;
  logic [3:0]   skid_ctx;
  logic [3:0]   skid_mask;
  logic         skid_last;

  assign advance     = !skid_valid;
  assign output_load = !mat_valid || mat_ready;

  // The count of sent matrices follows a cycle late, so that mat_ready meets
  // only register enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_sent <= 1'b0;
    end else begin
      matrix_sent <= mat_valid && mat_ready && output_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mat_valid   <= 1'b0;
      mat_data    <= '0;
      mat_row     <= '0;
      mat_colgrp  <= '0;
      mat_ctx     <= '0;
      mat_mask    <= '0;
      output_last <= 1'b0;
      skid_valid  <= 1'b0;
      skid_data   <= '0;
      skid_row    <= '0;
      skid_colgrp <= '0;
      skid_ctx    <= '0;
      skid_mask   <= '0;
      skid_last   <= 1'b0;
    end else if (skid_valid) begin
      if (output_load) begin
        mat_valid   <= 1'b1;
        mat_data    <= skid_data;
        mat_row     <= skid_row;
        mat_colgrp  <= skid_colgrp;
        mat_ctx     <= skid_ctx;
        mat_mask    <= skid_mask;
        output_last <= skid_last;
        skid_valid  <= 1'b0;
      end
    end else if (output_load) begin
      mat_valid   <= group_valid;
      mat_data    <= beat_data;
      mat_row     <= group_row;
      mat_colgrp  <= group_colgrp;
      mat_ctx     <= group_ctx;
      mat_mask    <= beat_mask;
      output_last <= group_last;
    end else if (group_valid) begin
      skid_valid  <= 1'b1;
      skid_data   <= beat_data;
      skid_row    <= group_row;
      skid_colgrp <= group_colgrp;
      skid_ctx    <= group_ctx;
      skid_mask   <= beat_mask;
      skid_last   <= group_last;
    end
  end

endmodule
