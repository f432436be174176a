// ============================================================================
// issue_sequencer.sv  -  schedule table, snapshot issue and periods
// ============================================================================

module issue_sequencer
  import flinders_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            table_rst_n,
  input  logic                            scan_en,

  input  logic [3:0][7:0]                 cfg_base,
  input  logic [3:0][6:0]                 cfg_count,
  input  logic [contexts(LANES)-1:0][1:0] ctx_cfg,
  input  logic [contexts(LANES)-1:0][2:0] ctx_len,
  input  logic [contexts(LANES)-1:0][3:0] ctx_start,
  input  logic                            restart,

  input  logic                            apply_req,
  output logic                            apply_grant,
  input  logic                            sched_access,
  input  logic                            sched_write,
  input  logic [7:0]                      sched_addr,
  input  logic [63:0]                     sched_wdata,
  output logic [63:0]                     sched_rdata,

  input  logic                            raw_free,
  output logic                            final_issue,
  output logic [3:0]                      final_ctx,
  output logic [1:0]                      final_cfg,
  output logic [2:0]                      final_len,

  input  logic                            head_available,
  input  logic                            head_half,
  input  logic [3:0]                      head_ctx,
  output logic                            issue_start,
  output logic                            issue_release,
  output logic                            release_half,

  output logic                            select_half,
  output logic [LANES-1:0][3:0]           select_i,
  output logic [LANES-1:0][3:0]           select_j,

  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0][7:0]           lane_word,
  output logic [LANES-1:0][4:0]           lane_slot,
  output logic [LANES-1:0]                lane_clear,
  output logic [LANES-1:0]                lane_forward,
  output logic                            lane_last,

  output logic [3:0]                      running_cfg,
  output logic                            err_slot
);

  localparam int NCTX  = contexts(LANES);
  localparam int SLOTS = slots(LANES);

  // --------------------------------------------------------------------------
  // Context state
  // --------------------------------------------------------------------------

  logic [NCTX-1:0][3:0] period_count;
  logic [NCTX-1:0]      period_running;
  logic [NCTX-1:0]      period_short;
  logic [NCTX-1:0][1:0] period_cfg;
  logic [NCTX-1:0][2:0] period_len;

  // --------------------------------------------------------------------------
  // Head of the queue
  // --------------------------------------------------------------------------

  // The decisions for the next snapshot are prepared one cycle ahead. They
  // are stale after a start or a grant, and head_ready then stays low for one
  // cycle. A restart is folded in so that a start can follow two cycles after
  // the grant. Every context and configuration is evaluated in parallel, so
  // the context number only drives the final selects.
  //
  // A period whose first snapshot comes at a nonzero count is short. Its last
  // snapshot ends it like any other but is not final, so it sends no matrix,
  // writes no raw entry and never waits for the raw buffer.
  logic [NCTX-1:0]      next_running;
  logic [NCTX-1:0][3:0] next_count;
  logic [NCTX-1:0][1:0] next_cfg;
  logic [NCTX-1:0][2:0] next_len;
  logic [NCTX-1:0]      next_short;
  logic [NCTX-1:0]      next_end;
  logic [NCTX-1:0]      next_final;
  logic [3:0][6:0]      cfg_remaining;

  always_comb begin
    for (int x = 0; x < NCTX; x++) begin
      logic [2:0] length;
      logic [3:0] mask;
      next_running[x] = period_running[x] & ~restart;
      next_count[x]   = restart ? ctx_start[x] : period_count[x];
      next_cfg[x]     = next_running[x] ? period_cfg[x] : ctx_cfg[x];
      next_len[x]     = next_running[x] ? period_len[x] : ctx_len[x];
      length          = (next_len[x] > 3'd4) ? 3'd4 : next_len[x];
      mask            = 4'((5'd1 << length) - 5'd1);
      next_short[x]   = next_running[x] ? period_short[x] : (next_count[x] != 4'd0);
      next_end[x]     = (next_count[x] >= mask);
      next_final[x]   = next_end[x] & ~next_short[x];
    end
    for (int c = 0; c < CONFIGS; c++) begin
      cfg_remaining[c] = (cfg_count[c] == 7'd0) ? 7'd0 : cfg_count[c] - 7'd1;
    end
  end

  logic       head_ready;
  logic [3:0] head_ctx_q;
  logic       head_first;
  logic [1:0] head_cfg;
  logic [2:0] head_len;
  logic       head_short;
  logic       head_end;
  logic       head_final;
  logic [3:0] head_count_next;
  logic [7:0] head_base;
  logic [6:0] head_remaining;
  logic [1:0] lookup_cfg;
  logic       start;
  logic       grant_next;

  assign lookup_cfg = next_cfg[head_ctx];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready      <= 1'b0;
      head_ctx_q      <= 4'd0;
      head_first      <= 1'b0;
      head_cfg        <= 2'd0;
      head_len        <= 3'd0;
      head_short      <= 1'b0;
      head_end        <= 1'b0;
      head_final      <= 1'b0;
      head_count_next <= 4'd0;
      head_base       <= 8'd0;
      head_remaining  <= 7'd0;
    end else begin
      head_ready      <= ~start & ~apply_grant;
      head_ctx_q      <= head_ctx;
      head_first      <= ~next_running[head_ctx];
      head_cfg        <= lookup_cfg;
      head_len        <= next_len[head_ctx];
      head_short      <= next_short[head_ctx];
      head_end        <= next_end[head_ctx];
      head_final      <= next_final[head_ctx];
      head_count_next <= next_end[head_ctx] ? 4'd0 : next_count[head_ctx] + 4'd1;
      head_base       <= cfg_base[lookup_cfg];
      head_remaining  <= cfg_remaining[lookup_cfg];
    end
  end

  // --------------------------------------------------------------------------
  // Issue control
  // --------------------------------------------------------------------------

  logic       busy;
  logic [6:0] remaining;
  logic       last_word;
  logic       boundary;
  logic       current_first;
  logic       current_final;
  logic [3:0] current_ctx;
  logic       current_half;

  assign last_word = busy & (remaining == 7'd0);
  assign boundary  = ~busy | last_word;

  // An update takes the boundary ahead of a waiting snapshot, and a final
  // snapshot waits for the raw buffer.
  assign grant_next = apply_req & ~apply_grant & boundary;
  assign start      = boundary
                    & ~apply_req
                    & ~apply_grant
                    & head_ready
                    & head_available
                    & (raw_free | ~head_final);

  assign issue_start   = start;
  assign issue_release = last_word;
  assign release_half  = current_half;

  logic [7:0] memory_addr;
  logic       memory_read;
  logic       memory_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      remaining     <= 7'd0;
      current_ctx   <= 4'd0;
      current_first <= 1'b0;
      current_final <= 1'b0;
      current_half  <= 1'b0;
    end else begin
      busy <= start | (busy & ~last_word);
      if (start) begin
        remaining     <= head_remaining;
        current_ctx   <= head_ctx_q;
        current_first <= head_first;
        current_final <= head_final;
        current_half  <= head_half;
      end else if (!grant_next && busy) begin
        remaining <= remaining - 7'd1;
      end
    end
  end

  // Schedule and weight table inputs, on the table reset
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      apply_grant  <= 1'b0;
      memory_addr  <= 8'd0;
      memory_read  <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      apply_grant  <= grant_next;
      memory_read  <= start | (busy & ~last_word) | (grant_next & sched_access & ~sched_write);
      memory_write <= grant_next & sched_access & sched_write;
      if (start) begin
        memory_addr <= head_base;
      end else if (grant_next) begin
        memory_addr <= sched_addr;
      end else if (busy) begin
        memory_addr <= memory_addr + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Period state update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count   <= '0;
      period_running <= '0;
      period_short   <= '0;
      period_cfg     <= '0;
      period_len     <= '0;
    end else begin
      for (int x = 0; x < NCTX; x++) begin
        if (restart) begin
          period_count[x]   <= ctx_start[x];
          period_running[x] <= 1'b0;
        end else if (start && (head_ctx_q == 4'(x))) begin
          period_count[x]   <= head_count_next;
          period_running[x] <= ~head_end;
          period_short[x]   <= head_short;
          period_cfg[x]     <= head_cfg;
          period_len[x]     <= head_len;
        end
      end
    end
  end

  logic [3:0] running_next;

  always_comb begin
    for (int c = 0; c < CONFIGS; c++) begin
      running_next[c] = 1'b0;
      for (int x = 0; x < NCTX; x++) begin
        running_next[c] = running_next[c] | (period_running[x] & (period_cfg[x] == 2'(c)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final snapshot handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_cfg <= 4'd0;
      final_issue <= 1'b0;
      final_ctx   <= 4'd0;
      final_cfg   <= 2'd0;
      final_len   <= 3'd0;
    end else begin
      running_cfg <= running_next;
      final_issue <= start & head_final;
      final_ctx   <= head_ctx_q;
      final_cfg   <= head_cfg;
      final_len   <= head_len;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule table
  // --------------------------------------------------------------------------

  logic [63:0] memory_data;

  sram_1p_256x64 u_sched (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (memory_read),
    .write_en   (memory_write),
    .addr       (memory_addr),
    .write_data (sched_wdata),
    .read_data  (memory_data)
  );

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------

  // The macro data of a read is valid in the following cycle, so the word
  // tags wait one cycle in the fetch stage.
  logic       fetch_valid;
  logic [3:0] fetch_ctx;
  logic       fetch_first;
  logic       fetch_final;
  logic       fetch_half;
  logic       fetch_last;

  // The whole word is captured, so that a table read-back also comes from
  // the capture register
  logic [63:0]         word;
  logic                word_valid;
  logic [3:0]          word_ctx;
  logic                word_first;
  logic                word_final;
  logic                word_half;
  logic                word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_ctx   <= 4'd0;
      fetch_first <= 1'b0;
      fetch_final <= 1'b0;
      fetch_half  <= 1'b0;
      fetch_last  <= 1'b0;
      word        <= '0;
      word_valid  <= 1'b0;
      word_ctx    <= 4'd0;
      word_first  <= 1'b0;
      word_final  <= 1'b0;
      word_half   <= 1'b0;
      word_last   <= 1'b0;
    end else begin
      fetch_valid <= busy;
      fetch_ctx   <= current_ctx;
      fetch_first <= current_first;
      fetch_final <= current_final;
      fetch_half  <= current_half;
      fetch_last  <= last_word & current_final;
      word        <= memory_data;
      word_valid  <= fetch_valid;
      word_ctx    <= fetch_ctx;
      word_first  <= fetch_first;
      word_final  <= fetch_final;
      word_half   <= fetch_half;
      word_last   <= fetch_last;
    end
  end

  assign sched_rdata = word;

  // --------------------------------------------------------------------------
  // Lane decode
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      slot_valid;
  logic [LANES-1:0]      slot_range;
  logic [LANES-1:0][4:0] slot;
  logic [7:0]            word_base;

  assign select_half = word_half;
  assign word_base   = 8'(word_ctx) * 8'(SLOTS);

  for (genvar k = 0; k < LANES; k++) begin : gen_decode
    assign slot_valid[k] = word_valid & word[16*k];
    assign select_i[k]   = word[16*k+1 +: 4];
    assign select_j[k]   = word[16*k+5 +: 4];
    assign slot[k]       = word[16*k+9 +: 5];
    assign slot_range[k] = (slot[k] < 5'(SLOTS));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid   <= '0;
      lane_word    <= '0;
      lane_slot    <= '0;
      lane_clear   <= '0;
      lane_forward <= '0;
      lane_last    <= 1'b0;
      err_slot     <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        lane_valid[k]   <= slot_valid[k] & slot_range[k];
        lane_word[k]    <= word_base + 8'(slot[k]);
        lane_slot[k]    <= slot[k];
        lane_clear[k]   <= word[16*k+14] & word_first;
        lane_forward[k] <= word[16*k+15] & word_final;
      end
      lane_last <= word_last;
      err_slot  <= |(slot_valid & ~slot_range);
    end
  end

endmodule
