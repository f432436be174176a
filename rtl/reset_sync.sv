// ============================================================================
// reset_sync.sv  -  reset synchronizer with scan bypass
// ============================================================================

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : gen_async

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end

  end else begin : gen_sync

    // Assertion is sampled as well as release, so the output changes only
    // at a clock edge
    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end

  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
