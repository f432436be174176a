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

  output logic               raw_write,
  output logic [4:0]         raw_slot,
  output logic [63:0]        raw_data
);

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------

  logic bank_clk;
  logic valid1;
  logic valid2;
  logic valid3;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid | valid1 | valid2 | valid3),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // --------------------------------------------------------------------------
  // B0: read address, compare with older products
  // --------------------------------------------------------------------------

  logic [7:0] word1;
  logic [7:0] word2;
  logic [7:0] word3;
  logic       match1;
  logic       match2;
  logic       match3;
  logic       read_en;

  assign match1  = valid1 & (in_word == word1);
  assign match2  = valid2 & (in_word == word2);
  assign match3  = valid3 & (in_word == word3);
  assign read_en = in_valid & ~in_clear & ~(match1 | match2 | match3);

  // --------------------------------------------------------------------------
  // B1: macro read, one-hot source select
  // --------------------------------------------------------------------------

  logic               clear1;
  logic               forward1;
  logic [4:0]         slot1;
  logic signed [24:0] real1;
  logic signed [24:0] imag1;
  logic               hit1;
  logic               hit2;
  logic               hit3;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1   <= 1'b0;
      word1    <= 8'd0;
      slot1    <= 5'd0;
      clear1   <= 1'b0;
      forward1 <= 1'b0;
      real1    <= 25'sd0;
      imag1    <= 25'sd0;
      hit1     <= 1'b0;
      hit2     <= 1'b0;
      hit3     <= 1'b0;
    end else begin
      valid1   <= in_valid;
      word1    <= in_word;
      slot1    <= in_slot;
      clear1   <= in_clear;
      forward1 <= in_forward;
      real1    <= in_real;
      imag1    <= in_imag;
      hit1     <= match1;
      hit2     <= match2;
      hit3     <= match3;
    end
  end

  logic [31:0] read_real;
  logic [31:0] read_imag;
  logic [31:0] sum_real;
  logic [31:0] sum_imag;
  logic        write_en;

  sram_2p_256x32 u_mem_re (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (in_word),
    .read_data  (read_real),
    .write_en   (write_en),
    .write_addr (word3),
    .write_data (sum_real)
  );

  sram_2p_256x32 u_mem_im (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (in_word),
    .read_data  (read_imag),
    .write_en   (write_en),
    .write_addr (word3),
    .write_data (sum_imag)
  );

  // --------------------------------------------------------------------------
  // B2: select, add, saturate
  // --------------------------------------------------------------------------

  logic [31:0]        capture_real;
  logic [31:0]        capture_imag;
  logic [3:0]         source;
  logic               forward2;
  logic [4:0]         slot2;
  logic signed [24:0] real2;
  logic signed [24:0] imag2;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_real <= 32'd0;
      capture_imag <= 32'd0;
      source       <= 4'd0;
      valid2       <= 1'b0;
      word2        <= 8'd0;
      slot2        <= 5'd0;
      forward2     <= 1'b0;
      real2        <= 25'sd0;
      imag2        <= 25'sd0;
    end else begin
      capture_real <= read_real;
      capture_imag <= read_imag;
      source[0]    <= valid1 & ~clear1 & ~(hit1 | hit2 | hit3);
      source[1]    <= valid1 & ~clear1 & hit1;
      source[2]    <= valid1 & ~clear1 & ~hit1 & hit2;
      source[3]    <= valid1 & ~clear1 & ~hit1 & ~hit2 & hit3;
      valid2       <= valid1;
      word2        <= word1;
      slot2        <= slot1;
      forward2     <= forward1;
      real2        <= real1;
      imag2        <= imag1;
    end
  end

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

  // The one-hot select keeps the loop from sum back to sum one AND-OR deep
  // ahead of the adder. Zero selects the product alone for a clear. Only the
  // low 25 bits need a carry chain, because the product's upper bits are its
  // sign. The upper bits and the saturation cases are prepared beside that
  // add and picked by its carry.
  function automatic logic [31:0] accumulate(input logic [3:0]  select,
                                             input logic [31:0] memory,
                                             input logic [31:0] newest,
                                             input logic [31:0] middle,
                                             input logic [31:0] oldest,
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

    operand   = ({32{select[0]}} & memory)
              | ({32{select[1]}} & newest)
              | ({32{select[2]}} & middle)
              | ({32{select[3]}} & oldest);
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

  logic [31:0] late1_real;
  logic [31:0] late1_imag;
  logic [31:0] late2_real;
  logic [31:0] late2_imag;
  logic        forward3;
  logic [4:0]  slot3;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real   <= 32'd0;
      sum_imag   <= 32'd0;
      late1_real <= 32'd0;
      late1_imag <= 32'd0;
      late2_real <= 32'd0;
      late2_imag <= 32'd0;
      valid3     <= 1'b0;
      word3      <= 8'd0;
      write_en   <= 1'b0;
      forward3   <= 1'b0;
      slot3      <= 5'd0;
    end else begin
      sum_real   <= accumulate(source, capture_real, sum_real, late1_real, late2_real, real2);
      sum_imag   <= accumulate(source, capture_imag, sum_imag, late1_imag, late2_imag, imag2);
      late1_real <= sum_real;
      late1_imag <= sum_imag;
      late2_real <= late1_real;
      late2_imag <= late1_imag;
      valid3     <= valid2;
      word3      <= word2;
      write_en   <= valid2 & ~(valid1 & hit1);
      forward3   <= valid2 & forward2;
      slot3      <= slot2;
    end
  end

  // --------------------------------------------------------------------------
  // B3: write back, raw buffer
  // --------------------------------------------------------------------------

  assign raw_write = forward3;
  assign raw_slot  = slot3;
  assign raw_data  = {sum_imag, sum_real};

endmodule
