// ============================================================================
// sync_2ff.sv  -  two-flop level synchronizer
// ============================================================================

module sync_2ff #(
  parameter bit RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  generate
    if (RESET) begin : gen_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : gen_noreset
      // The reset input is left open so the synchronizer keeps its state
      // through a reset of its own domain.
      always_ff @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
      end

      logic unused_rst_n;
      assign unused_rst_n = rst_n;
    end
  endgenerate

  assign q = stage2;

endmodule
