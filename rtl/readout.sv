// ============================================================================
// readout.sv  -  raw buffer, weight table and scaler control
// ============================================================================

module readout
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   table_rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       raw_write,
  input  logic [LANES-1:0][4:0]  raw_slot,
  input  logic [LANES-1:0][63:0] raw_data,

  input  logic                   final_issue,
  input  logic [3:0]             final_ctx,
  input  logic [1:0]             final_cfg,
  input  logic [2:0]             final_len,
  input  logic                   final_drained,
  output logic                   raw_free,
  output logic [3:0]             raw_in_use,

  input  logic                   apply_grant,
  input  logic                   weight_access,
  input  logic                   weight_write,
  input  logic [7:0]             weight_addr,
  input  logic [31:0]            weight_wdata,
  output logic [31:0]            weight_rdata,

  input  logic                   store_free,
  output logic                   store_write,
  output logic [5:0]             store_lag,
  output logic [31:0]            store_data,
  output logic                   store_done,
  output logic [3:0]             store_ctx,
  output logic [LAGS-1:0]        store_select_lo,
  output logic [LAGS-1:0]        store_select_hi,
  input  logic [31:0]            store_value_lo,
  input  logic [31:0]            store_value_hi,

  output logic                   err_slot
);

  localparam int SLOTS = slots(LANES);

  // --------------------------------------------------------------------------
  // Raw buffer
  // --------------------------------------------------------------------------

  logic [63:0] raw [LANES][SLOTS];

  // One clock gate per word, so the words need no load enable
  for (genvar b = 0; b < LANES; b++) begin : section
    for (genvar s = 0; s < SLOTS; s++) begin : word
      logic        word_clk;
      logic [63:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (raw_write[b] && (raw_slot[b] == 5'(s))),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= raw_data[b];
        end
      end

      assign raw[b][s] = value;
    end
  end

  // Scaler read: each section's word is registered beside it, zero outside
  // the slots
  logic [4:0]             raw_index;
  logic [LANES-1:0][63:0] section_words;

  // Each section's read register has its own gate beside it, open while
  // the scaler runs
  logic scaler_active;

  for (genvar b = 0; b < LANES; b++) begin : section_read
    logic read_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (scaler_active),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        section_words[b] <= '0;
      end else begin
        section_words[b] <= '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (raw_index == 5'(slot)) begin
            section_words[b] <= raw[b][slot];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Period of the raw buffer
  // --------------------------------------------------------------------------

  logic       raw_busy;
  logic       raw_drained;
  logic [3:0] period_ctx;
  logic [1:0] period_cfg;
  logic [2:0] period_len;
  logic       scale_start;
  logic       scale_done;

  assign scale_start = raw_drained && store_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_busy    <= 1'b0;
      raw_drained <= 1'b0;
      period_ctx  <= '0;
      period_len  <= '0;
    end else begin
      if (final_issue) begin
        raw_busy   <= 1'b1;
        period_ctx <= final_ctx;
        period_len <= final_len;
      end else if (scale_done) begin
        raw_busy <= 1'b0;
      end
      if (final_drained) begin
        raw_drained <= 1'b1;
      end else if (scale_start) begin
        raw_drained <= 1'b0;
      end
    end
  end

  // The configuration addresses the weight table, so it takes the table reset
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      period_cfg <= '0;
    end else if (final_issue) begin
      period_cfg <= final_cfg;
    end
  end

  assign raw_free   = !raw_busy;
  assign raw_in_use = raw_busy ? (4'b0001 << period_cfg) : 4'b0000;

  assign store_done = scale_done;
  assign store_ctx  = period_ctx;

  // --------------------------------------------------------------------------
  // Weight table
  // --------------------------------------------------------------------------

  logic        scaler_read;
  logic [7:0]  scaler_addr;
  logic        core_port;
  logic        table_read;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_dout;
  logic [31:0] weight_word;

  // An update owns the port in its grant cycle, and the scaler holds then
  assign core_port   = apply_grant && weight_access;
  assign table_read  = core_port ? !weight_write : scaler_read;
  assign table_write = core_port && weight_write;
  assign table_addr  = core_port ? weight_addr : scaler_addr;

  sram_1p_256x32 u_weight (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (table_read),
    .write_en   (table_write),
    .addr       (table_addr),
    .write_data (weight_wdata),
    .read_data  (table_dout)
  );

  // Capture register at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_word <= '0;
    end else begin
      weight_word <= table_dout;
    end
  end

  assign weight_rdata = weight_word;

  // --------------------------------------------------------------------------
  // Scaler
  // --------------------------------------------------------------------------

  scaler #(
    .LANES (LANES)
  ) u_scaler (
    .clk            (clk),
    .rst_n          (rst_n),
    .table_rst_n    (table_rst_n),
    .scan_en        (scan_en),
    .start          (scale_start),
    .active         (scaler_active),
    .cfg            (period_cfg),
    .len            (period_len),
    .done           (scale_done),
    .port_busy      (apply_grant),
    .weight_read    (scaler_read),
    .weight_addr    (scaler_addr),
    .weight_word    (weight_word),
    .raw_index      (raw_index),
    .section_words  (section_words),
    .store_write    (store_write),
    .store_lag      (store_lag),
    .store_data     (store_data),
    .store_select_lo (store_select_lo),
    .store_select_hi (store_select_hi),
    .store_value_lo (store_value_lo),
    .store_value_hi (store_value_hi),
    .err_slot       (err_slot)
  );

endmodule
