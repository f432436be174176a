// ============================================================================
// scaler.sv  -  lag scaling and hole interpolation
// ============================================================================

module scaler
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        active,
  input  logic [1:0]  cfg,
  input  logic [2:0]  len,
  output logic        done,

  input  logic        port_busy,
  output logic        weight_read,
  output logic [7:0]  weight_addr,
  input  logic [31:0] weight_word,

  output logic [4:0]  raw_index,
  input  logic [LANES-1:0][63:0] section_words,

  output logic        store_write,
  output logic [5:0]  store_lag,
  output logic [31:0] store_data,
  output logic [LAGS-1:0] store_select_lo,
  output logic [LAGS-1:0] store_select_hi,
  input  logic [31:0] store_value_lo,
  input  logic [31:0] store_value_hi,

  output logic        err_slot
);

  localparam int SLOTS = slots(LANES);

  localparam logic [1:0] KIND_PRESENT = 2'b01;
  localparam logic [1:0] KIND_HOLE    = 2'b10;
  localparam logic [2:0] SHIFT_HOLE   = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    PASS1,
    PASS2
  } phase_t;

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  phase_t      phase;
  logic [6:0]  next_lag;
  logic [47:0] holes;

  // Stage 0 drives the weight table, stage 1 is the macro access, and
  // stage 2 decodes the capture register.
  logic        issue_valid;
  logic [5:0]  issue_lag;
  logic        access_valid;
  logic [5:0]  access_lag;
  logic        decode_valid;
  logic [5:0]  decode_lag;

  // Stage 3 registers the weight word's fields, so that the store lookup
  // and the raw-buffer index start from registers and not from the weight
  // table's capture register at the die's south edge. The hole ends are
  // held decoded, so that each select drives only its word of the store.
  // Decoded in the lookup stage, they missed by 0.39 ns at sign-off (r43).
  logic        lookup_valid;
  logic [5:0]  lookup_lag;
  logic        lookup_hole;
  logic        lookup_present;
  logic [1:0]  lookup_bank;
  logic [4:0]  lookup_index;
  logic [15:0] lookup_factor;
  logic [LAGS-1:0] lookup_select_lo;
  logic [LAGS-1:0] lookup_select_hi;

  // Stage 4 holds the raw-buffer section words and the store values. Each
  // section's word is selected and registered beside that section, so only
  // three words cross the die to the final select.
  logic        select_valid;
  logic [5:0]  select_lag;
  logic        select_hole;
  logic        select_present;
  logic [1:0]  select_bank;
  logic [15:0] select_factor;
  logic [63:0] select_store;

  // Stage 5 operands
  logic        operand_valid;
  logic [5:0]  operand_lag;
  logic        operand_hole;
  logic [63:0] operand;
  logic [15:0] operand_factor;

  // Stage 6 multiplier inputs
  logic        product_valid;
  logic [5:0]  product_lag;
  logic [2:0]  product_shift;
  logic [31:0] multiplicand_i;
  logic [31:0] multiplicand_q;
  logic [15:0] multiplier;
  logic [24:0] addend_i;
  logic [24:0] addend_q;

  // Stages 7 and 8 inside the multipliers
  logic        sum_valid;
  logic [5:0]  sum_lag;
  logic [2:0]  sum_shift;
  logic        total_valid;
  logic [5:0]  total_lag;
  logic [2:0]  total_shift;

  // --------------------------------------------------------------------------
  // Stage 2 decode
  // --------------------------------------------------------------------------

  logic [1:0] kind;
  logic       present;
  logic [1:0] raw_bank;
  logic [4:0] raw_slot;
  logic       in_range;
  logic [5:0] lag_lo;
  logic [5:0] lag_hi;
  logic       conflict;
  logic       squash;

  assign kind      = weight_word[31:30];
  assign present   = (kind == KIND_PRESENT);
  assign raw_bank  = weight_word[17:16];
  assign raw_slot  = weight_word[22:18];
  assign in_range  = (32'(raw_bank) < LANES) && (32'(raw_slot) < SLOTS);
  assign lag_lo    = weight_word[5:0];
  assign lag_hi    = weight_word[11:6];

  logic [6:0] unused_word;

  assign unused_word = weight_word[29:23];

  assign raw_index    = lookup_index;
  assign store_select_lo = lookup_select_lo;
  assign store_select_hi = lookup_select_hi;

  assign err_slot = decode_valid && (phase == PASS1) && present && !in_range;

  // A hole whose end is still being computed in stages 3 to 7 is dropped
  // and issued again, together with the holes issued after it. Stage 8
  // writes the store at the edge before the hole's lookup in stage 3, so
  // it is left out.
  always_comb begin
    conflict = 1'b0;
    if (lookup_valid && ((lookup_lag == lag_lo) || (lookup_lag == lag_hi))) begin
      conflict = 1'b1;
    end
    if (select_valid && ((select_lag == lag_lo) || (select_lag == lag_hi))) begin
      conflict = 1'b1;
    end
    if (operand_valid && ((operand_lag == lag_lo) || (operand_lag == lag_hi))) begin
      conflict = 1'b1;
    end
    if (product_valid && ((product_lag == lag_lo) || (product_lag == lag_hi))) begin
      conflict = 1'b1;
    end
    if (sum_valid && ((sum_lag == lag_lo) || (sum_lag == lag_hi))) begin
      conflict = 1'b1;
    end
  end

  assign squash = decode_valid && (phase == PASS2) && conflict;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic       issue_fire;
  logic       issue_free;
  logic       hole_found;
  logic [5:0] hole_lag;
  logic       pass1_drained;
  logic       pipeline_empty;

  assign issue_fire = issue_valid && !port_busy;
  assign issue_free = !issue_valid || issue_fire;

  assign weight_read = issue_fire;
  assign weight_addr = {cfg, issue_lag};

  // Lowest pending hole
  always_comb begin
    hole_found = 1'b0;
    hole_lag   = '0;
    for (int lag = LAGS - 1; lag >= 0; lag--) begin
      if (holes[lag]) begin
        hole_found = 1'b1;
        hole_lag   = 6'(lag);
      end
    end
  end

  assign pass1_drained  = (next_lag == 7'(LAGS)) && !issue_valid && !access_valid && !decode_valid;
  assign pipeline_empty = !issue_valid && !access_valid && !decode_valid && !lookup_valid && !select_valid && !operand_valid && !product_valid && !sum_valid && !total_valid;

  assign done = (phase == PASS2) && !hole_found && pipeline_empty;

  // The issue registers address the weight table, so they take the table
  // reset, which acts only at clock edges
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      phase       <= IDLE;
      next_lag    <= '0;
      issue_valid <= 1'b0;
      issue_lag   <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase    <= PASS1;
            next_lag <= '0;
          end
        end
        PASS1: begin
          if (issue_free) begin
            issue_valid <= (next_lag < 7'(LAGS));
            issue_lag   <= next_lag[5:0];
            if (next_lag < 7'(LAGS)) begin
              next_lag <= next_lag + 7'd1;
            end
          end
          if (pass1_drained) begin
            phase <= PASS2;
          end
        end
        PASS2: begin
          if (squash) begin
            issue_valid <= 1'b0;
          end else if (issue_free) begin
            issue_valid <= hole_found;
            issue_lag   <= hole_lag;
          end
          if (done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline clock gate
  // --------------------------------------------------------------------------

  // The hole mask and stages 1 to 8 load only from a start until the
  // pipeline has drained. Outside that their inputs are unused and every
  // valid bit is already low.
  logic stage_clk;

  assign active = start || (phase != IDLE) || !pipeline_empty;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Hole mask: set in pass 1, taken by pass 2 issue, restored on a squash
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      holes <= '0;
    end else begin
      if (start) begin
        holes <= '0;
      end
      if ((phase == PASS1) && decode_valid && (kind == KIND_HOLE)) begin
        holes[decode_lag] <= 1'b1;
      end
      if ((phase == PASS2) && !squash && issue_free && hole_found) begin
        holes[hole_lag] <= 1'b0;
      end
      if (squash) begin
        holes[decode_lag] <= 1'b1;
        if (access_valid) begin
          holes[access_lag] <= 1'b1;
        end
        if (issue_valid) begin
          holes[issue_lag] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stages 1 to 5
  // --------------------------------------------------------------------------

  logic [63:0] section_word;

  always_comb begin
    section_word = '0;
    for (int b = 0; b < LANES; b++) begin
      if (select_bank == 2'(b)) begin
        section_word = section_words[b];
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid   <= 1'b0;
      access_lag     <= '0;
      decode_valid   <= 1'b0;
      decode_lag     <= '0;
      lookup_valid   <= 1'b0;
      lookup_lag     <= '0;
      lookup_hole    <= 1'b0;
      lookup_present <= 1'b0;
      lookup_bank    <= '0;
      lookup_index   <= '0;
      lookup_factor  <= '0;
      lookup_select_lo <= '0;
      lookup_select_hi <= '0;
      select_valid   <= 1'b0;
      select_lag     <= '0;
      select_hole    <= 1'b0;
      select_present <= 1'b0;
      select_bank    <= '0;
      select_factor  <= '0;
      select_store   <= '0;
      operand_valid  <= 1'b0;
      operand_lag    <= '0;
      operand_hole   <= 1'b0;
      operand        <= '0;
      operand_factor <= '0;
    end else begin
      access_valid   <= issue_fire && !squash;
      access_lag     <= issue_lag;
      decode_valid   <= access_valid && !squash;
      decode_lag     <= access_lag;
      lookup_valid   <= decode_valid && !squash;
      lookup_lag     <= decode_lag;
      lookup_hole    <= (phase == PASS2);
      lookup_present <= present && in_range;
      lookup_bank    <= raw_bank;
      lookup_index   <= raw_slot;
      for (int lag = 0; lag < LAGS; lag++) begin
        lookup_select_lo[lag] <= (lag_lo == 6'(lag));
        lookup_select_hi[lag] <= (lag_hi == 6'(lag));
      end
      if (phase == PASS2) begin
        lookup_factor <= {8'd0, weight_word[19:12]};
      end else begin
        lookup_factor <= weight_word[15:0];
      end
      select_valid   <= lookup_valid;
      select_lag     <= lookup_lag;
      select_hole    <= lookup_hole;
      select_present <= lookup_present;
      select_bank    <= lookup_bank;
      select_factor  <= lookup_factor;
      select_store   <= {store_value_hi, store_value_lo};
      operand_valid  <= select_valid;
      operand_lag    <= select_lag;
      operand_hole   <= select_hole;
      operand_factor <= select_factor;
      if (select_hole) begin
        operand <= select_store;
      end else if (select_present) begin
        operand <= section_word;
      end else begin
        operand <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5 operand preparation
  // --------------------------------------------------------------------------

  // Pass 1 scales S_I and -S_Q, with -S_Q * r taken as ~S_Q * r + r. Pass 2
  // forms 256 * lo + f * (hi - lo) + 128 in the same multiplier.
  logic [15:0] hi_i;
  logic [15:0] hi_q;
  logic [15:0] lo_i;
  logic [15:0] lo_q;
  logic [16:0] difference_i;
  logic [16:0] difference_q;
  logic [2:0]  length_code;

  assign hi_q = operand[63:48];
  assign hi_i = operand[47:32];
  assign lo_q = operand[31:16];
  assign lo_i = operand[15:0];

  assign difference_i = {hi_i[15], hi_i} - {lo_i[15], lo_i};
  assign difference_q = {hi_q[15], hi_q} - {lo_q[15], lo_q};

  assign length_code = (len > 3'd4) ? 3'd4 : len;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_lag    <= '0;
      product_shift  <= '0;
      multiplicand_i <= '0;
      multiplicand_q <= '0;
      multiplier     <= '0;
      addend_i       <= '0;
      addend_q       <= '0;
    end else begin
      product_valid <= operand_valid;
      product_lag   <= operand_lag;
      multiplier    <= operand_factor;
      if (operand_hole) begin
        product_shift  <= SHIFT_HOLE;
        multiplicand_i <= 32'(signed'(difference_i));
        multiplicand_q <= 32'(signed'(difference_q));
        addend_i       <= {lo_i[15], lo_i, 8'd0};
        addend_q       <= {lo_q[15], lo_q, 8'd0};
      end else begin
        product_shift  <= length_code;
        multiplicand_i <= operand[31:0];
        multiplicand_q <= ~operand[63:32];
        addend_i       <= '0;
        addend_q       <= {9'd0, operand_factor};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stages 6 to 8
  // --------------------------------------------------------------------------

  logic [15:0] result_i;
  logic [15:0] result_q;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      sum_lag     <= '0;
      sum_shift   <= '0;
      total_valid <= 1'b0;
      total_lag   <= '0;
      total_shift <= '0;
    end else begin
      sum_valid   <= product_valid;
      sum_lag     <= product_lag;
      sum_shift   <= product_shift;
      total_valid <= sum_valid;
      total_lag   <= sum_lag;
      total_shift <= sum_shift;
    end
  end

  scaler_multiply u_multiply_i (
    .clk          (stage_clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand_i),
    .multiplier   (multiplier),
    .addend       (addend_i),
    .shift_in     (product_shift),
    .shift_out    (total_shift),
    .result       (result_i)
  );

  scaler_multiply u_multiply_q (
    .clk          (stage_clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand_q),
    .multiplier   (multiplier),
    .addend       (addend_q),
    .shift_in     (product_shift),
    .shift_out    (total_shift),
    .result       (result_q)
  );

  assign store_write = total_valid;
  assign store_lag   = total_lag;
  assign store_data  = {result_q, result_i};

endmodule
