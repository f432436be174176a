// ============================================================================
// table_reset_bad.sv  -  table inputs behind an asynchronous reset
// ============================================================================

module table_reset_bad (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic [63:0] sched_word,
  output logic [31:0] weight_word
);

  logic [7:0] sched_addr;
  logic       sched_read;
  logic [7:0] weight_addr;
  logic       weight_read;

  // Asynchronous clear on the schedule side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_addr <= '0;
      sched_read <= 1'b0;
    end else begin
      sched_addr <= sched_addr + 8'd1;
      sched_read <= start;
    end
  end

  // Synchronous clear on the weight side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_addr <= '0;
      weight_read <= 1'b0;
    end else begin
      weight_addr <= weight_addr + 8'd1;
      weight_read <= start;
    end
  end

  sram_1p_256x64 u_sched (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (sched_read),
    .write_en   (1'b0),
    .addr       (sched_addr),
    .write_data (64'd0),
    .read_data  (sched_word)
  );

  sram_1p_256x32 u_weight (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (weight_read),
    .write_en   (1'b0),
    .addr       (weight_addr),
    .write_data (32'd0),
    .read_data  (weight_word)
  );

endmodule
