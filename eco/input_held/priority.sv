// ============================================================================
// priority.sv  -  set over clear of the sticky status flags
// ============================================================================

module sticky_flag_check (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic set,
  input logic flag
);

  // Previous cycle
  logic started = 1'b0;
  logic was_running;
  logic last_clear;
  logic last_set;
  logic last_flag;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    was_running <= rst_n;
    last_clear  <= clear;
    last_set    <= set;
    last_flag   <= flag;
  end

  // Reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Flag after a cycle out of reset. The proof samples the asynchronous
  // reset at the clock, so a cycle is checked only when rst_n is high at
  // both of its edges.
  always_comb begin
    if (started && was_running && rst_n) begin
      if (last_clear && last_set) begin
        set_wins: assert (flag);
      end
      if (last_clear && !last_set) begin
        clear_only: assert (!flag);
      end
      if (!last_clear) begin
        sticky: assert (flag == (last_flag || last_set));
      end
    end
  end

endmodule

bind core_control sticky_flag_check u_input_held_check (
  .clk   (clk),
  .rst_n (rst_n),
  .clear (clear),
  .set   (held_off),
  .flag  (input_held)
);

bind core_control sticky_flag_check u_sat_output_check (
  .clk   (clk),
  .rst_n (rst_n),
  .clear (clear),
  .set   (scaler_saturated),
  .flag  (sat_output)
);

bind core_control sticky_flag_check u_sat_sum_check (
  .clk   (clk),
  .rst_n (rst_n),
  .clear (clear),
  .set   (|bank_saturated),
  .flag  (sat_sum)
);
