// ============================================================================
// scaler_multiply.sv  -  pipelined scale, round and saturate
// ============================================================================

module scaler_multiply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic [24:0] addend,
  input  logic [2:0]  shift_in,
  input  logic [2:0]  shift_out,
  output logic [15:0] result
);

  // Shift codes 0 to 4 select 15 + code with saturation, code 5 selects 8
  // without it, because an interpolated value lies between its two ends.
  localparam logic [2:0] SHIFT_HOLE = 3'd5;
  localparam int         DIGITS     = 9;
  localparam int         ROWS       = 12;

  // --------------------------------------------------------------------------
  // Radix-4 partial products
  // --------------------------------------------------------------------------

  // Each partial product row keeps its sign bit inverted. The constant
  // below restores the sign extension of all nine rows.
  function automatic logic [47:0] sign_correction();
    logic [47:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (48'd1 << (32 + 2 * k));
    end
    return value;
  endfunction

  localparam logic [47:0] SIGN_CORRECTION = sign_correction();

  logic [17:0]           recode;
  logic [DIGITS-1:0]     negative;
  logic [ROWS-1:0][47:0] rows;
  logic [47:0]           round_row;
  logic [47:0]           negative_row;

  assign recode = {1'b0, multiplier, 1'b0};

  always_comb begin
    round_row = SIGN_CORRECTION;
    if (shift_in == SHIFT_HOLE) begin
      round_row = round_row + 48'd128;
    end else begin
      round_row = round_row + (48'd1 << (14 + 32'(shift_in)));
    end
  end

  always_comb begin
    negative_row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0]  bits;
      logic        one;
      logic        two;
      logic [32:0] magnitude;
      logic [32:0] product;

      bits        = (k == DIGITS - 1) ? {2'b00, recode[2*k]} : recode[2*k +: 3];
      one         = bits[0] ^ bits[1];
      two         = (bits == 3'b011) || (bits == 3'b100);
      negative[k] = bits[2];
      magnitude   = ({33{one}} & {multiplicand[31], multiplicand}) | ({33{two}} & {multiplicand, 1'b0});
      product     = magnitude ^ {33{negative[k]}};
      rows[k]     = 48'({~product[32], product[31:0]}) << (2 * k);
      negative_row[2*k] = negative[k];
    end
    rows[9]  = negative_row;
    rows[10] = round_row;
    rows[11] = {{23{addend[24]}}, addend};
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  logic [7:0][47:0] level1;
  logic [5:0][47:0] level2;
  logic [3:0][47:0] level3;
  logic [2:0][47:0] level4;
  logic [1:0][47:0] level5;

  function automatic logic [1:0][47:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 12 -> 8 -> 6 -> 4 -> 3 -> 2
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level1[2*k +: 2] = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      level2[2*k +: 2] = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[5:4] = level1[7:6];
    for (int k = 0; k < 2; k++) begin
      level3[2*k +: 2] = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2]   = level3[3];
    level5      = compress(level4[0], level4[1], level4[2]);
  end

  logic [47:0] sum_q;
  logic [47:0] carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      sum_q   <= level5[0];
      carry_q <= level5[1];
    end
  end

  // --------------------------------------------------------------------------
  // Carry-propagate add
  // --------------------------------------------------------------------------

  logic [47:0] total;
  logic [47:8] total_q;

  assign total = sum_q + carry_q;

  // The low byte only carries into the kept bits
  logic [7:0] unused_total;

  assign unused_total = total[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q <= '0;
    end else begin
      total_q <= total[47:8];
    end
  end

  // --------------------------------------------------------------------------
  // Shift and saturate
  // --------------------------------------------------------------------------

  logic [15:0] selected;
  logic        overflow;

  always_comb begin
    case (shift_out)
      3'd0: begin
        selected = total_q[30:15];
        overflow = (total_q[47:30] != '0) && (total_q[47:30] != '1);
      end
      3'd1: begin
        selected = total_q[31:16];
        overflow = (total_q[47:31] != '0) && (total_q[47:31] != '1);
      end
      3'd2: begin
        selected = total_q[32:17];
        overflow = (total_q[47:32] != '0) && (total_q[47:32] != '1);
      end
      3'd3: begin
        selected = total_q[33:18];
        overflow = (total_q[47:33] != '0) && (total_q[47:33] != '1);
      end
      3'd4: begin
        selected = total_q[34:19];
        overflow = (total_q[47:34] != '0) && (total_q[47:34] != '1);
      end
      default: begin
        selected = total_q[23:8];
        overflow = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (!overflow) begin
      result = selected;
    end else if (total_q[47]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
  end

endmodule
