// ============================================================================
// product_lane.sv  -  two-stage conjugate element product
// ============================================================================

module product_lane (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [7:0]         in_word,
  input  logic [4:0]         in_slot,
  input  logic               in_clear,
  input  logic               in_forward,
  input  logic               in_last,
  input  logic [23:0]        element_a,
  input  logic [23:0]        element_b,

  output logic               out_valid,
  output logic [7:0]         out_word,
  output logic [4:0]         out_slot,
  output logic               out_clear,
  output logic               out_forward,
  output logic               out_last,
  output logic signed [24:0] out_real,
  output logic signed [24:0] out_imag
);

  logic signed [11:0] a_real;
  logic signed [11:0] a_imag;
  logic signed [6:0]  b_real_low;
  logic signed [5:0]  b_real_high;
  logic signed [6:0]  b_imag_low;
  logic signed [5:0]  b_imag_high;

  // Each multiplier is split at bit 6 of b, so stage 1 holds half-height
  // partial product arrays and stage 2 adds four terms per output. The low
  // halves of b are unsigned.
  assign a_real      = element_a[11:0];
  assign a_imag      = element_a[23:12];
  assign b_real_low  = {1'b0, element_b[5:0]};
  assign b_real_high = element_b[11:6];
  assign b_imag_low  = {1'b0, element_b[17:12]};
  assign b_imag_high = element_b[23:18];

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------

  logic signed [17:0] real_real_low;
  logic signed [17:0] real_real_high;
  logic signed [17:0] imag_imag_low;
  logic signed [17:0] imag_imag_high;
  logic signed [17:0] imag_real_low;
  logic signed [17:0] imag_real_high;
  logic signed [17:0] real_imag_low;
  logic signed [17:0] real_imag_high;
  logic               stage_valid;
  logic [7:0]         stage_word;
  logic [4:0]         stage_slot;
  logic               stage_clear;
  logic               stage_forward;
  logic               stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_real_low  <= 18'sd0;
      real_real_high <= 18'sd0;
      imag_imag_low  <= 18'sd0;
      imag_imag_high <= 18'sd0;
      imag_real_low  <= 18'sd0;
      imag_real_high <= 18'sd0;
      real_imag_low  <= 18'sd0;
      real_imag_high <= 18'sd0;
      stage_valid    <= 1'b0;
      stage_word     <= 8'd0;
      stage_slot     <= 5'd0;
      stage_clear    <= 1'b0;
      stage_forward  <= 1'b0;
      stage_last     <= 1'b0;
    end else begin
      real_real_low  <= a_real * b_real_low;
      real_real_high <= a_real * b_real_high;
      imag_imag_low  <= a_imag * b_imag_low;
      imag_imag_high <= a_imag * b_imag_high;
      imag_real_low  <= a_imag * b_real_low;
      imag_real_high <= a_imag * b_real_high;
      real_imag_low  <= a_real * b_imag_low;
      real_imag_high <= a_real * b_imag_high;
      stage_valid    <= in_valid;
      stage_word     <= in_word;
      stage_slot     <= in_slot;
      stage_clear    <= in_clear;
      stage_forward  <= in_forward;
      stage_last     <= in_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: a * conj(b)
  // --------------------------------------------------------------------------

  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;

  assign sum_real = 25'(real_real_low) + 25'(imag_imag_low)
                  + (25'(real_real_high) <<< 6) + (25'(imag_imag_high) <<< 6);
  assign sum_imag = 25'(imag_real_low) - 25'(real_imag_low)
                  + (25'(imag_real_high) <<< 6) - (25'(real_imag_high) <<< 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real    <= 25'sd0;
      out_imag    <= 25'sd0;
      out_valid   <= 1'b0;
      out_word    <= 8'd0;
      out_slot    <= 5'd0;
      out_clear   <= 1'b0;
      out_forward <= 1'b0;
      out_last    <= 1'b0;
    end else begin
      out_real    <= sum_real;
      out_imag    <= sum_imag;
      out_valid   <= stage_valid;
      out_word    <= stage_word;
      out_slot    <= stage_slot;
      out_clear   <= stage_clear;
      out_forward <= stage_forward;
      out_last    <= stage_last;
    end
  end

endmodule
