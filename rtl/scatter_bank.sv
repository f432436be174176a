// ============================================================================
// scatter_bank.sv  -  scatter-add bank with read bypass
// ============================================================================

module scatter_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [7:0]         in_word,
  input  logic [4:0]         in_slot,
  input  logic               in_clear,
  input  logic               in_forward,
  input  logic signed [24:0] in_real,
  input  logic signed [24:0] in_imag,

  input  logic               in_last,

  output logic               drained,
  output logic               raw_write,
  output logic [4:0]         raw_slot,
  output logic [63:0]        raw_data
);

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------

  logic [5:1] valid;
  logic [5:1] last;
  logic       bank_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid | in_last | (|valid) | (|last)),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // --------------------------------------------------------------------------
  // B0: read address, compare with the five older products
  // --------------------------------------------------------------------------

  logic [5:1][7:0] word;
  logic [5:1]      match;
  logic            read_en;

  for (genvar k = 1; k <= 5; k++) begin : gen_match
    assign match[k] = valid[k] & (in_word == word[k]);
  end

  assign read_en = in_valid & ~in_clear & ~(|match);

  // --------------------------------------------------------------------------
  // B1: macro read, operand and loop selects
  // --------------------------------------------------------------------------

  logic               clear1;
  logic               forward1;
  logic [4:0]         slot1;
  logic [5:1]         hit1;
  logic signed [24:0] real1;
  logic signed [24:0] imag1;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[1] <= 1'b0;
      last[1]  <= 1'b0;
      word[1]  <= 8'd0;
      slot1    <= 5'd0;
      clear1   <= 1'b0;
      forward1 <= 1'b0;
      hit1     <= '0;
      real1    <= 25'sd0;
      imag1    <= 25'sd0;
    end else begin
      valid[1] <= in_valid;
      last[1]  <= in_last;
      word[1]  <= in_word;
      slot1    <= in_slot;
      clear1   <= in_clear;
      forward1 <= in_forward;
      hit1     <= match;
      real1    <= in_real;
      imag1    <= in_imag;
    end
  end

  logic [31:0] read_real;
  logic [31:0] read_imag;
  logic [31:0] write_real;
  logic [31:0] write_imag;
  logic        write_en;

  sram_2p_256x32 u_mem_re (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (in_word),
    .read_data  (read_real),
    .write_en   (write_en),
    .write_addr (word[5]),
    .write_data (write_real)
  );

  sram_2p_256x32 u_mem_im (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (in_word),
    .read_data  (read_imag),
    .write_en   (write_en),
    .write_addr (word[5]),
    .write_data (write_imag)
  );

  // The newest older result on the same word wins. The product one cycle
  // older is only ready in the loop itself, so it has a select of its own.
  // A clear selects nothing, which adds the product to zero.
  logic               keep1;
  logic [4:0]         operand_select;
  logic               loop_select2;
  logic               skip2;
  logic               forward2;
  logic [4:0]         slot2;
  logic signed [24:0] real2;
  logic signed [24:0] imag2;
  logic [31:0]        capture_real;
  logic [31:0]        capture_imag;

  assign keep1 = valid[1] & ~clear1;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_real   <= 32'd0;
      capture_imag   <= 32'd0;
      operand_select <= 5'd0;
      loop_select2   <= 1'b0;
      skip2          <= 1'b0;
      valid[2]       <= 1'b0;
      last[2]        <= 1'b0;
      word[2]        <= 8'd0;
      slot2          <= 5'd0;
      forward2       <= 1'b0;
      real2          <= 25'sd0;
      imag2          <= 25'sd0;
    end else begin
      capture_real      <= read_real;
      capture_imag      <= read_imag;
      operand_select[0] <= keep1 & ~(|hit1[5:2]);
      operand_select[1] <= keep1 & hit1[2];
      operand_select[2] <= keep1 & ~hit1[2] & hit1[3];
      operand_select[3] <= keep1 & ~hit1[2] & ~hit1[3] & hit1[4];
      operand_select[4] <= keep1 & ~hit1[2] & ~hit1[3] & ~hit1[4] & hit1[5];
      loop_select2      <= keep1 & hit1[1];
      skip2             <= in_valid & match[1];
      valid[2]          <= valid[1];
      last[2]           <= last[1];
      word[2]           <= word[1];
      slot2             <= slot1;
      forward2          <= forward1;
      real2             <= real1;
      imag2             <= imag1;
    end
  end

  // --------------------------------------------------------------------------
  // B2: operand from the capture register or an older result
  // --------------------------------------------------------------------------

  logic [31:0]        sum_real;
  logic [31:0]        sum_imag;
  logic [31:0]        late2_real;
  logic [31:0]        late2_imag;
  logic [31:0]        late3_real;
  logic [31:0]        late3_imag;
  logic [31:0]        operand_real;
  logic [31:0]        operand_imag;
  logic               loop_select;
  logic               skip3;
  logic               forward3;
  logic [4:0]         slot3;
  logic signed [24:0] product_real;
  logic signed [24:0] product_imag;

  function automatic logic [31:0] pick(input logic [4:0]  select,
                                       input logic [31:0] memory,
                                       input logic [31:0] older2,
                                       input logic [31:0] older3,
                                       input logic [31:0] older4,
                                       input logic [31:0] older5);
    return ({32{select[0]}} & memory)
         | ({32{select[1]}} & older2)
         | ({32{select[2]}} & older3)
         | ({32{select[3]}} & older4)
         | ({32{select[4]}} & older5);
  endfunction

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_real <= 32'd0;
      operand_imag <= 32'd0;
      loop_select  <= 1'b0;
      skip3        <= 1'b0;
      valid[3]     <= 1'b0;
      last[3]      <= 1'b0;
      word[3]      <= 8'd0;
      slot3        <= 5'd0;
      forward3     <= 1'b0;
      product_real <= 25'sd0;
      product_imag <= 25'sd0;
    end else begin
      operand_real <= pick(operand_select, capture_real, sum_real, write_real, late2_real, late3_real);
      operand_imag <= pick(operand_select, capture_imag, sum_imag, write_imag, late2_imag, late3_imag);
      loop_select  <= loop_select2;
      skip3        <= skip2;
      valid[3]     <= valid[2];
      last[3]      <= last[2];
      word[3]      <= word[2];
      slot3        <= slot2;
      forward3     <= valid[2] & forward2;
      product_real <= real2;
      product_imag <= imag2;
    end
  end

  // --------------------------------------------------------------------------
  // B3: accumulate loop
  // --------------------------------------------------------------------------

  // The low 25 bits are added in two halves, with the upper half formed for
  // both carries and picked by the lower half's carry. The mapper turned a
  // single 25-bit adder, even one written as a prefix network, into a ripple
  // chain about 25 gates deep, which missed the loop's cycle (runs r10, r11).
  function automatic logic [25:0] split_add(input logic [24:0] left,
                                            input logic [24:0] right);
    logic [13:0] lower;
    logic [12:0] upper_zero;
    logic [12:0] upper_one;
    logic [25:0] total;

    lower      = {1'b0, left[12:0]} + {1'b0, right[12:0]};
    upper_zero = {1'b0, left[24:13]} + {1'b0, right[24:13]};
    upper_one  = {1'b0, left[24:13]} + {1'b0, right[24:13]} + 13'd1;

    if (lower[13]) begin
      total = {upper_one, lower[12:0]};
    end else begin
      total = {upper_zero, lower[12:0]};
    end
    return total;
  endfunction

  // Only the low 25 bits need a carry chain, because the product's upper
  // bits are its sign. The upper bits and the saturation cases are prepared
  // beside that add and picked by its carry.
  function automatic logic [31:0] accumulate(input logic        select,
                                             input logic [31:0] newest,
                                             input logic [31:0] operand_in,
                                             input logic [24:0] product);
    logic [31:0] operand;
    logic [25:0] low;
    logic [6:0]  high;
    logic [6:0]  high_up;
    logic [6:0]  high_down;
    logic        negative;
    logic        at_top;
    logic        at_bottom;
    logic [31:0] total;

    operand   = select ? newest : operand_in;
    negative  = product[24];
    high      = operand[31:25];
    high_up   = high + 7'd1;
    high_down = high - 7'd1;
    at_top    = ~negative & (high == 7'h3f);
    at_bottom = negative & (high == 7'h40);

    low = split_add(operand[24:0], product);

    if (low[25] & at_top) begin
      total = 32'h7fff_ffff;
    end else if (~low[25] & at_bottom) begin
      total = 32'h8000_0000;
    end else if (low[25] == negative) begin
      total = {high, low[24:0]};
    end else if (low[25]) begin
      total = {high_up, low[24:0]};
    end else begin
      total = {high_down, low[24:0]};
    end
    return total;
  endfunction

  logic       skip4;
  logic       forward4;
  logic [4:0] slot4;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real <= 32'd0;
      sum_imag <= 32'd0;
      skip4    <= 1'b0;
      valid[4] <= 1'b0;
      last[4]  <= 1'b0;
      word[4]  <= 8'd0;
      slot4    <= 5'd0;
      forward4 <= 1'b0;
    end else begin
      sum_real <= accumulate(loop_select, sum_real, operand_real, product_real);
      sum_imag <= accumulate(loop_select, sum_imag, operand_imag, product_imag);
      skip4    <= skip3;
      valid[4] <= valid[3];
      last[4]  <= last[3];
      word[4]  <= word[3];
      slot4    <= slot3;
      forward4 <= forward3;
    end
  end

  // --------------------------------------------------------------------------
  // B4: write register at the write-data pins
  // --------------------------------------------------------------------------

  // A write is skipped when the product one cycle younger hits the same word,
  // because that product's write follows one cycle later with the newer sum
  logic       forward5;
  logic [4:0] slot5;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_real <= 32'd0;
      write_imag <= 32'd0;
      late2_real <= 32'd0;
      late2_imag <= 32'd0;
      late3_real <= 32'd0;
      late3_imag <= 32'd0;
      write_en   <= 1'b0;
      valid[5]   <= 1'b0;
      last[5]    <= 1'b0;
      word[5]    <= 8'd0;
      slot5      <= 5'd0;
      forward5   <= 1'b0;
    end else begin
      write_real <= sum_real;
      write_imag <= sum_imag;
      late2_real <= write_real;
      late2_imag <= write_imag;
      late3_real <= late2_real;
      late3_imag <= late2_imag;
      write_en   <= valid[4] & ~skip4;
      valid[5]   <= valid[4];
      last[5]    <= last[4];
      word[5]    <= word[4];
      slot5      <= slot4;
      forward5   <= forward4;
    end
  end

  // --------------------------------------------------------------------------
  // B5: write, raw buffer, drain token
  // --------------------------------------------------------------------------

  // The token leaves one cycle after the last raw write of the snapshot, so
  // the readout sees every raw entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= last[5];
    end
  end

  // The raw-buffer bus is held at zero between forwards. It fans out to the
  // data pins of every raw-buffer word, and following the write register
  // it toggled them in every cycle.
  assign raw_write = forward5;
  assign raw_slot  = slot5;
  assign raw_data  = forward5 ? {write_imag, write_real} : 64'd0;

endmodule
