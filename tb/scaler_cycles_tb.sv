// ============================================================================
// scaler_cycles_tb.sv  -  scaler cycle counts for six weight tables
// ============================================================================

`timescale 1ns/1ps

module scaler_cycles_tb;

  import flinders_pkg::*;

  localparam logic [1:0] KIND_PRESENT = 2'b01;
  localparam logic [1:0] KIND_HOLE    = 2'b10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        table_rst_n = 1'b0;
  logic        start = 1'b0;
  logic        done;
  logic        weight_read;
  logic [7:0]  weight_addr;
  logic [31:0] weight_access;
  logic [31:0] weight_word;
  logic [4:0]  raw_index;
  logic [2:0][63:0] section_words;
  logic        store_write;
  logic [5:0]  store_lag;
  logic [31:0] store_data;
  logic [LAGS-1:0] store_select_lo;
  logic [LAGS-1:0] store_select_hi;
  logic [31:0] store_value_lo;
  logic [31:0] store_value_hi;
  logic        err_slot;

  logic [31:0] weights [256];
  logic [31:0] store [64];

  int failures = 0;

  always #5 clk = ~clk;

  scaler #(.LANES(3)) u_scaler (
    .clk            (clk),
    .rst_n          (rst_n),
    .table_rst_n    (table_rst_n),
    .start          (start),
    .cfg            (2'd0),
    .len            (3'd1),
    .done           (done),
    .port_busy      (1'b0),
    .weight_read    (weight_read),
    .weight_addr    (weight_addr),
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

  // Weight table: macro access, then the capture register
  always_ff @(posedge clk) begin
    weight_access <= weights[weight_addr];
    weight_word   <= weight_access;
  end

  // Raw buffer, one registered word a section
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      section_words[b] <= {32'(raw_index), 32'(b)};
    end
  end

  // Matrix store
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[store_lag] <= store_data;
    end
  end

  always_comb begin
    store_value_lo = '0;
    store_value_hi = '0;
    for (int lag = 0; lag < LAGS; lag++) begin
      if (store_select_lo[lag]) begin
        store_value_lo = store[lag];
      end
      if (store_select_hi[lag]) begin
        store_value_hi = store[lag];
      end
    end
  end

  function automatic logic [31:0] present_word(int bank, int slot);
    return {KIND_PRESENT, 7'd0, 5'(slot), 2'(bank), 16'h4000};
  endfunction

  function automatic logic [31:0] hole_word(int low, int high, int fraction);
    return {KIND_HOLE, 10'd0, 8'(fraction), 6'(high), 6'(low)};
  endfunction

  // One readout, from the start pulse to done
  task automatic measure(input string name);
    int cycles;
    cycles = 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    while (!done && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (!done || err_slot) begin
      failures++;
      $display("MISMATCH %s did not finish", name);
    end
    $display("MEASURE scaler_cycles %-24s %0d", name, cycles + 1);
    @(posedge clk);
  endtask

  initial begin
    for (int lag = 0; lag < 64; lag++) begin
      store[lag] = '0;
    end
    repeat (3) @(posedge clk);
    rst_n       <= 1'b1;
    table_rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Every lag present
    for (int lag = 0; lag < 64; lag++) begin
      weights[lag] = present_word(lag % 3, lag / 3);
    end
    measure("all_present");

    // 46 holes between two present lags
    for (int lag = 1; lag < 47; lag++) begin
      weights[lag] = hole_word(0, 47, 100);
    end
    measure("holes_46_present_ends");

    // 47 holes, each ending on the one before
    for (int lag = 1; lag < 48; lag++) begin
      weights[lag] = hole_word(lag - 1, 0, 100);
    end
    measure("holes_47_chained");

    // 47 holes ending on lag 47, the only present lag
    weights[47] = present_word(47 % 3, 47 / 3);
    for (int lag = 0; lag < 47; lag++) begin
      weights[lag] = hole_word(47, 47, 100);
    end
    measure("holes_47_ends_47");

    // Lowest hole ending on lag 48, which reads zero
    weights[0] = hole_word(48, 48, 100);
    measure("holes_47_first_end_zero");

    // Every lag a hole, ends reading zero
    for (int lag = 0; lag < 48; lag++) begin
      weights[lag] = hole_word(48, 63, 100);
    end
    measure("holes_48_ends_zero");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
