// ============================================================================
// snapshot_buffer.sv  -  snapshot input, ping-pong halves, element select
// ============================================================================

module snapshot_buffer
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   snap_valid,
  output logic                   snap_ready,
  input  logic                   snap_first,
  input  logic [3:0]             snap_ctx,
  input  logic [95:0]            snap_data,

  input  logic                   enable,
  input  logic                   apply_grant,

  output logic                   head_available,
  output logic                   head_half,
  output logic [3:0]             head_ctx,
  input  logic                   issue_start,
  input  logic                   issue_release,
  input  logic                   release_half,

  input  logic                   select_half,
  input  logic [LANES-1:0][3:0]  select_i,
  input  logic [LANES-1:0][3:0]  select_j,
  output logic [LANES-1:0][23:0] element_a,
  output logic [LANES-1:0][23:0] element_b,

  output logic                   snapshot_stored,
  output logic                   err_beat,
  output logic                   err_context
);

  localparam int NCTX = contexts(LANES);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        valid_q;
  logic        ready_q;
  logic        first_q;
  logic [3:0]  ctx_q;
  logic [95:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
      first_q <= 1'b0;
      ctx_q   <= 4'd0;
      data_q  <= 96'd0;
    end else begin
      valid_q <= snap_valid;
      ready_q <= snap_ready;
      first_q <= snap_first;
      ctx_q   <= snap_ctx;
      data_q  <= snap_data;
    end
  end

  // --------------------------------------------------------------------------
  // Beat tracking
  // --------------------------------------------------------------------------

  logic       beat;
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic       discard;
  logic       discard_next;
  logic       context_bad;
  logic       completing;
  logic       storing;
  logic       beat_error;

  assign beat        = valid_q & ready_q;
  assign context_bad = ({1'b0, ctx_q} >= 5'(NCTX));
  assign completing  = beat & ~first_q & (beat_count == 2'd2);
  assign storing     = completing & ~discard;
  assign beat_error  = beat & (first_q ? (beat_count != 2'd0) : (beat_count == 2'd0));

  always_comb begin
    beat_count_next = beat_count;
    discard_next    = discard;
    if (beat) begin
      if (first_q) begin
        beat_count_next = 2'd1;
        discard_next    = context_bad;
      end else if (beat_count == 2'd1) begin
        beat_count_next = 2'd2;
      end else begin
        beat_count_next = 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count      <= 2'd0;
      discard         <= 1'b0;
      snapshot_stored <= 1'b0;
      err_beat        <= 1'b0;
      err_context     <= 1'b0;
    end else begin
      beat_count      <= beat_count_next;
      discard         <= discard_next;
      snapshot_stored <= storing;
      err_beat        <= beat_error;
      err_context     <= beat & first_q & context_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Half queue
  // --------------------------------------------------------------------------

  logic       write_half;
  logic       write_half_next;
  logic       issue_half;
  logic [1:0] full;
  logic [1:0] full_next;
  logic [1:0] started;
  logic [1:0] started_next;

  always_comb begin
    full_next    = full;
    started_next = started;
    if (issue_release) begin
      full_next[release_half]    = 1'b0;
      started_next[release_half] = 1'b0;
    end
    if (storing) begin
      full_next[write_half] = 1'b1;
    end
    if (issue_start) begin
      started_next[issue_half] = 1'b1;
    end
  end

  assign write_half_next = write_half ^ storing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      issue_half <= 1'b0;
      full       <= 2'b00;
      started    <= 2'b00;
    end else begin
      write_half <= write_half_next;
      issue_half <= issue_half ^ issue_start;
      full       <= full_next;
      started    <= started_next;
    end
  end

  assign head_available = full[issue_half] & ~started[issue_half];
  assign head_half      = issue_half;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // A beat accepted in the next cycle is written two cycles from now, and the
  // beat at the pins in this cycle may still complete a snapshot and move the
  // write half, so both halves it could land in are checked.
  logic may_complete;
  logic ready_next;

  assign may_complete = snap_ready & (beat_count_next == 2'd2);
  assign ready_next   = enable
                      & ~apply_grant
                      & ~full_next[write_half_next]
                      & ~(may_complete & full_next[~write_half_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ready <= 1'b0;
    end else begin
      snap_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Halves
  // --------------------------------------------------------------------------

  // Beats shift in from the top, so after the third beat element e sits at
  // bits 24e+23:24e. Data and context have no reset because a half is read
  // only once it holds a stored snapshot.
  logic [1:0][ELEMENTS*24-1:0] half_data;
  logic [1:0][3:0]             half_ctx;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic                   half_clk;
    logic [ELEMENTS*24-1:0] data;
    logic [3:0]             ctx;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat & (write_half == 1'(h))),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      data <= {data_q, data[ELEMENTS*24-1:96]};
      if (first_q) begin
        ctx <= ctx_q;
      end
    end

    assign half_data[h] = data;
    assign half_ctx[h]  = ctx;
  end

  assign head_ctx = half_ctx[issue_half];

  // --------------------------------------------------------------------------
  // Element select
  // --------------------------------------------------------------------------

  function automatic logic [23:0] pick(input logic [ELEMENTS*24-1:0] data,
                                       input logic [3:0]             index);
    logic [23:0] element;
    element = 24'd0;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (index == 4'(e)) begin
        element = data[24*e +: 24];
      end
    end
    return element;
  endfunction

  logic [ELEMENTS*24-1:0] select_data;

  assign select_data = half_data[select_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_a <= '0;
      element_b <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        element_a[k] <= pick(select_data, select_i[k]);
        element_b[k] <= pick(select_data, select_j[k]);
      end
    end
  end

endmodule
