// ============================================================================
// control_ring.sv  -  control ring, update registers and status copy
// ============================================================================

module control_ring
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          ring_si,
  input  logic                          ring_capture,
  input  logic                          ring_shift,
  input  logic                          ring_update,
  output logic                          ring_so,

  output logic [74:0]                   update_access,
  output logic [1:0]                    update_control,
  output logic [59:0]                   update_configuration,
  output logic [9*contexts(LANES)-1:0]  update_context,

  output logic                          req,
  input  logic                          ack,

  input  logic                          status_req,
  output logic                          status_ack,
  input  logic [42:0]                   status_hold,

  input  logic [74:0]                   hold_access,
  input  logic [59:0]                   applied_configuration,
  input  logic [9*contexts(LANES)-1:0]  applied_context
);

  localparam int CONTEXT_BITS = 9 * contexts(LANES);
  localparam int LENGTH       = 191 + CONTEXT_BITS;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic busy;
  logic lost;
  logic accept;

  // The acknowledge synchronizer keeps its state through a ring reset, so
  // a handshake that the core still holds is seen at the first access.
  sync_2ff #(
    .RESET (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign busy   = req || ack_sync;
  assign accept = ring_update && !ring_capture && !ring_shift && !busy;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      req  <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (accept) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
      if (ring_capture) begin
        lost <= 1'b0;
      end else if (!ring_shift && ring_update && busy) begin
        lost <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status copy
  // --------------------------------------------------------------------------

  logic        status_req_sync;
  logic [42:0] status_copy;

  sync_2ff u_status_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack  <= 1'b0;
      status_copy <= '0;
    end else if (status_req_sync) begin
      if (!status_ack) begin
        status_copy <= status_hold;
        status_ack  <= 1'b1;
      end
    end else begin
      status_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shift register
  // --------------------------------------------------------------------------

  logic [LENGTH-1:0] ring;
  logic [LENGTH-1:0] capture;

  // Read-back values are read only while the update handshake is idle
  always_comb begin
    capture        = '0;
    capture[47]    = busy;
    capture[46]    = lost;
    capture[42:0]  = status_copy;
    if (!busy) begin
      capture[122:48]        = hold_access;
      capture[190:131]       = applied_configuration;
      capture[LENGTH-1:191]  = applied_context;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else if (ring_capture) begin
      ring <= capture;
    end else if (ring_shift) begin
      ring <= {ring_si, ring[LENGTH-1:1]};
    end
  end

  assign ring_so = ring[0];

  // --------------------------------------------------------------------------
  // Update registers
  // --------------------------------------------------------------------------

  logic update_clk;

  clock_gate u_gate (
    .clk       (ring_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_access        <= ring[122:48];
    update_control       <= ring[124:123];
    update_configuration <= ring[190:131];
    update_context       <= ring[LENGTH-1:191];
  end

endmodule
