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

  localparam int ROWS = 25;

  logic [11:0] a_real;
  logic [11:0] a_imag;
  logic [11:0] b_real;
  logic [11:0] b_imag;

  assign a_real = element_a[11:0];
  assign a_imag = element_a[23:12];
  assign b_real = element_b[11:0];
  assign b_imag = element_b[23:12];

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Bit 11 of either factor weighs -2^11, so a partial product bit has a
  // negative weight when exactly one of its factor bits is bit 11, or, in a
  // subtracted product, when neither or both are. Such a bit p enters the
  // array inverted, as (1 - p) - 1, and one constant row collects the -1s.
  function automatic logic [24:0] product_row(input logic [11:0] x, input logic y_bit, input int k, input logic subtract);
    logic [11:0] invert;
    logic [11:0] bits;

    invert = {12{subtract ^ (k == 11)}} ^ 12'h800;
    bits   = ({12{y_bit}} & x) ^ invert;
    return 25'(bits) << k;
  endfunction

  function automatic logic [24:0] correction(input logic subtract);
    logic [24:0] value;

    value = '0;
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 12; i++) begin
        if ((i == 11) ^ (k == 11)) begin
          value = value - (25'd1 << (i + k));
        end
        if ((i == 11) ^ (k == 11) ^ subtract) begin
          value = value - (25'd1 << (i + k));
        end
      end
    end
    return value;
  endfunction

  localparam logic [24:0] REAL_CORRECTION = correction(1'b0);
  localparam logic [24:0] IMAG_CORRECTION = correction(1'b1);

  logic [ROWS-1:0][24:0] real_rows;
  logic [ROWS-1:0][24:0] imag_rows;

  // real = a_real * b_real + a_imag * b_imag
  // imag = a_imag * b_real - a_real * b_imag
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      real_rows[2*k]     = product_row(a_real, b_real[k], k, 1'b0);
      real_rows[2*k + 1] = product_row(a_imag, b_imag[k], k, 1'b0);
      imag_rows[2*k]     = product_row(a_imag, b_real[k], k, 1'b0);
      imag_rows[2*k + 1] = product_row(a_real, b_imag[k], k, 1'b1);
    end
    real_rows[ROWS-1] = REAL_CORRECTION;
    imag_rows[ROWS-1] = IMAG_CORRECTION;
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  // The carry out of bit 24 is dropped: the sum is exact within 25 bits.
  function automatic logic [1:0][24:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 25 -> 17 -> 12 -> 8 -> 6 -> 4 -> 3 -> 2
  function automatic logic [1:0][24:0] reduce(input logic [ROWS-1:0][24:0] rows);
    logic [16:0][24:0] level1;
    logic [11:0][24:0] level2;
    logic [7:0][24:0]  level3;
    logic [5:0][24:0]  level4;
    logic [3:0][24:0]  level5;
    logic [2:0][24:0]  level6;

    for (int g = 0; g < 8; g++) begin
      level1[2*g +: 2] = compress(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
    end
    level1[16] = rows[24];

    for (int g = 0; g < 5; g++) begin
      level2[2*g +: 2] = compress(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end
    level2[11:10] = level1[16:15];

    for (int g = 0; g < 4; g++) begin
      level3[2*g +: 2] = compress(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level4[2*g +: 2] = compress(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
    end
    level4[5:4] = level3[7:6];

    for (int g = 0; g < 2; g++) begin
      level5[2*g +: 2] = compress(level4[3*g], level4[3*g + 1], level4[3*g + 2]);
    end

    level6[1:0] = compress(level5[0], level5[1], level5[2]);
    level6[2]   = level5[3];

    return compress(level6[0], level6[1], level6[2]);
  endfunction

  logic [1:0][24:0] real_pair;
  logic [1:0][24:0] imag_pair;

  assign real_pair = reduce(real_rows);
  assign imag_pair = reduce(imag_rows);

  // --------------------------------------------------------------------------
  // Stage 1: sum and carry vectors
  // --------------------------------------------------------------------------

  logic [24:0] real_sum;
  logic [24:0] real_carry;
  logic [24:0] imag_sum;
  logic [24:0] imag_carry;
  logic        stage_valid;
  logic [7:0]  stage_word;
  logic [4:0]  stage_slot;
  logic        stage_clear;
  logic        stage_forward;
  logic        stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum      <= 25'd0;
      real_carry    <= 25'd0;
      imag_sum      <= 25'd0;
      imag_carry    <= 25'd0;
      stage_valid   <= 1'b0;
      stage_word    <= 8'd0;
      stage_slot    <= 5'd0;
      stage_clear   <= 1'b0;
      stage_forward <= 1'b0;
      stage_last    <= 1'b0;
    end else begin
      real_sum      <= real_pair[0];
      real_carry    <= real_pair[1];
      imag_sum      <= imag_pair[0];
      imag_carry    <= imag_pair[1];
      stage_valid   <= in_valid;
      stage_word    <= in_word;
      stage_slot    <= in_slot;
      stage_clear   <= in_clear;
      stage_forward <= in_forward;
      stage_last    <= in_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: a * conj(b)
  // --------------------------------------------------------------------------

  logic [24:0] sum_real;
  logic [24:0] sum_imag;

  assign sum_real = real_sum + real_carry;
  assign sum_imag = imag_sum + imag_carry;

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
