// ============================================================================
// core_control.sv  -  handshakes, applied configuration and status
// ============================================================================

module core_control
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               table_rst_n,
  input  logic                               scan_en,

  input  logic                               req,
  output logic                               ack,
  input  logic [74:0]                        update_access,
  input  logic [1:0]                         update_control,
  input  logic [59:0]                        update_configuration,
  input  logic [9*contexts(LANES)-1:0]       update_context,
  output logic                               status_req,
  input  logic                               status_ack,
  output logic [42:0]                        status_hold,
  output logic [74:0]                        hold_access,
  output logic [59:0]                        applied_configuration,
  output logic [9*contexts(LANES)-1:0]       applied_context,

  output logic                               enable,
  output logic [3:0][7:0]                    cfg_base,
  output logic [3:0][6:0]                    cfg_count,
  output logic [contexts(LANES)-1:0][1:0]    ctx_cfg,
  output logic [contexts(LANES)-1:0][2:0]    ctx_len,
  output logic [contexts(LANES)-1:0][3:0]    ctx_start,
  output logic                               restart,
  output logic                               apply_req,
  input  logic                               apply_grant,
  output logic                               sched_access,
  output logic                               sched_write,
  output logic [7:0]                         sched_addr,
  output logic [63:0]                        sched_wdata,
  input  logic [63:0]                        sched_rdata,

  output logic                               weight_access,
  output logic                               weight_write,
  output logic [7:0]                         weight_addr,
  output logic [31:0]                        weight_wdata,
  input  logic [31:0]                        weight_rdata,

  input  logic [3:0]                         running_cfg,
  input  logic [3:0]                         raw_in_use,
  input  logic                               snapshot_stored,
  input  logic                               matrix_sent,
  input  logic                               err_beat,
  input  logic                               err_context,
  input  logic                               err_slot_issue,
  input  logic                               err_slot_readout
);

  localparam int NCTX = contexts(LANES);

  localparam logic [1:0] COMMAND_WRITE   = 2'd1;
  localparam logic [1:0] COMMAND_READ    = 2'd2;
  localparam logic [1:0] RESULT_DONE     = 2'd1;
  localparam logic [1:0] RESULT_REFUSED  = 2'd2;

  // --------------------------------------------------------------------------
  // Access fields of the update
  // --------------------------------------------------------------------------

  logic [1:0]  command;
  logic        table_weight;
  logic [7:0]  access_addr;
  logic [63:0] access_data;
  logic        access_write;
  logic        access_read;

  assign command      = update_access[1:0];
  assign table_weight = update_access[2];
  assign access_addr  = update_access[10:3];
  assign access_data  = update_access[74:11];
  assign access_write = (command == COMMAND_WRITE);
  assign access_read  = (command == COMMAND_READ);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic req_sync;
  logic applying;
  logic apply;
  logic copy_first;
  logic copy_second;
  logic read_sched;
  logic read_weight;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The sequencer takes the schedule access in the cycle before its grant,
  // so the whole update is decided in that cycle and registered. A request
  // withdrawn by a ring reset before then applies nothing; one withdrawn
  // later is applied whole, long before the ring can load new update
  // registers.
  logic       commit;
  logic [3:0] in_use_held;
  logic       write_refused_held;
  logic       cfg_refused_held;

  assign applying = apply_req && req_sync && !apply_grant;
  assign apply    = apply_grant && commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_req   <= 1'b0;
      copy_first  <= 1'b0;
      copy_second <= 1'b0;
      ack         <= 1'b0;
      read_sched  <= 1'b0;
      read_weight <= 1'b0;
    end else begin
      if (apply_req) begin
        if (apply_grant) begin
          apply_req <= 1'b0;
        end
      end else if (req_sync && !ack && !copy_first && !copy_second) begin
        apply_req <= 1'b1;
      end
      copy_first  <= apply;
      copy_second <= copy_first;
      if (apply) begin
        read_sched  <= access_read && !table_weight;
        read_weight <= access_read && table_weight;
      end
      if (copy_second) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configurations in use and refusals
  // --------------------------------------------------------------------------

  logic [3:0] in_use;
  logic [3:0] range_hit;
  logic [3:0] cfg_changed;
  logic       sched_refused;
  logic       weight_refused;
  logic       write_refused;
  logic       cfg_refused;

  assign in_use = running_cfg | raw_in_use;

  // Schedule words base[c] to base[c] + max(count[c], 1) - 1, modulo 256
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      range_hit[c] = ((access_addr - cfg_base[c]) == 8'd0) || ((access_addr - cfg_base[c]) < {1'b0, cfg_count[c]});
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cfg_changed[c] = (update_configuration[15*c +: 15] != applied_configuration[15*c +: 15]);
    end
  end

  assign sched_refused  = access_write && !table_weight && ((range_hit & in_use) != '0);
  assign weight_refused = access_write && table_weight && in_use[access_addr[7:6]];
  assign write_refused  = sched_refused || weight_refused;
  assign cfg_refused    = ((cfg_changed & in_use) != '0);

  assign sched_access  = applying && !table_weight && (access_read || (access_write && !sched_refused));
  assign sched_write   = access_write;
  assign sched_addr    = access_addr;
  assign sched_wdata   = access_data;

  assign weight_access = commit && table_weight && (access_read || (access_write && !write_refused_held));
  assign weight_write  = access_write;
  assign weight_addr   = access_addr;
  assign weight_wdata  = access_data[31:0];

  // Decision of the cycle before the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use_held      <= '0;
      cfg_refused_held <= 1'b0;
    end else begin
      // Taken only while the request is seen, when the update registers
      // are stable
      if (applying) begin
        in_use_held      <= in_use;
        cfg_refused_held <= cfg_refused;
      end
    end
  end

  // Weight table inputs, on the table reset
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      commit             <= 1'b0;
      write_refused_held <= 1'b0;
    end else begin
      commit <= applying;
      if (applying) begin
        write_refused_held <= write_refused;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Applied configuration
  // --------------------------------------------------------------------------

  logic apply_clk;

  clock_gate u_apply_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (apply_clk)
  );

  // No reset: a core reset keeps the configuration and the read-back
  always_ff @(posedge apply_clk) begin
    if (apply) begin
      for (int c = 0; c < 4; c++) begin
        if (!in_use_held[c]) begin
          applied_configuration[15*c +: 15] <= update_configuration[15*c +: 15];
        end
      end
      applied_context <= update_context;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cfg_base[c]  = applied_configuration[15*c +: 8];
      cfg_count[c] = applied_configuration[15*c + 8 +: 7];
    end
    for (int x = 0; x < NCTX; x++) begin
      ctx_cfg[x]   = applied_context[9*x +: 2];
      ctx_len[x]   = applied_context[9*x + 2 +: 3];
      ctx_start[x] = applied_context[9*x + 5 +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= apply && !enable && update_control[0];
      if (apply) begin
        enable <= update_control[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [15:0] snapshots;
  logic [15:0] matrices;
  logic [3:0]  errors;
  logic        reset_seen;
  logic        clear;
  logic        access_seen;

  assign clear = apply && update_control[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshots   <= '0;
      matrices    <= '0;
      errors      <= '0;
      reset_seen  <= 1'b1;
      access_seen <= 1'b0;
    end else begin
      if (snapshot_stored) begin
        snapshots <= snapshots + 16'd1;
      end
      if (matrix_sent) begin
        matrices <= matrices + 16'd1;
      end
      errors <= (clear ? 4'b0000 : errors) | {apply && (write_refused_held || cfg_refused_held), err_slot_issue || err_slot_readout, err_context, err_beat};
      if (apply) begin
        reset_seen <= 1'b0;
        if (access_write || access_read) begin
          access_seen <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status handshake
  // --------------------------------------------------------------------------

  logic status_ack_sync;

  sync_2ff u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // A core reset raises the request over the copy already held, so that a
  // copy the ring may be taking at that moment reads stable data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b1;
    end else if (status_req) begin
      if (status_ack_sync) begin
        status_req <= 1'b0;
      end
    end else if (!status_ack_sync) begin
      status_req <= 1'b1;
    end
  end

  logic status_load;
  logic status_clk;

  assign status_load = !status_req && !status_ack_sync;

  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // No reset. Loaded only as the request rises, and held while the ring
  // may copy it.
  always_ff @(posedge status_clk) begin
    if (status_load) begin
      status_hold <= {1'b1, enable, in_use, reset_seen, errors, matrices, snapshots};
    end
  end

  // --------------------------------------------------------------------------
  // Last access
  // --------------------------------------------------------------------------

  logic access_load;
  logic access_clk;

  assign access_load = apply || (copy_second && (read_sched || read_weight));

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_load),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // No reset. The access fields keep the last access until the first update
  // after a core reset clears them.
  always_ff @(posedge access_clk) begin
    if (apply) begin
      if (access_write) begin
        hold_access[1:0]   <= write_refused_held ? RESULT_REFUSED : RESULT_DONE;
        hold_access[2]     <= table_weight;
        hold_access[10:3]  <= access_addr;
        hold_access[74:11] <= table_weight ? {32'd0, access_data[31:0]} : access_data;
      end else if (access_read) begin
        hold_access[1:0]   <= RESULT_DONE;
        hold_access[2]     <= table_weight;
        hold_access[10:3]  <= access_addr;
      end else if (!access_seen) begin
        hold_access <= '0;
      end
    end else if (copy_second && read_sched) begin
      hold_access[74:11] <= sched_rdata;
    end else if (copy_second && read_weight) begin
      hold_access[74:11] <= {32'd0, weight_rdata};
    end
  end

endmodule
