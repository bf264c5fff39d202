// Transmission control: grant copies, symbol sequencer, slot states, decisions, events and counters.
module txctl (
  input              clk,
  input              rst,

  // grant set-up from the registers
  input      [31:0]  grant_cfg,
  input      [31:0]  cand_sym,
  input      [31:0]  dmrs_cfg,
  input      [31:0]  dmrs_id,
  input      [31:0]  dmrs_amp,
  input      [31:0]  scale,
  input              push_toggle,
  output reg         grants_full,

  // grant events
  output             event_valid,
  output     [1:0]   event_code,
  output     [1:0]   event_cand,
  input              event_ack_toggle,

  // status and counters
  input              ifft_hold,
  output reg         ifft_stopped,
  output             tx_active,
  output             grant_waiting,
  output reg [2:0]   slot_ready,
  output reg [1:0]   grant_count,
  output reg [15:0]  cnt_decisions,
  output reg [15:0]  cnt_ignored,
  output reg [15:0]  cnt_returns,
  output reg [15:0]  cnt_ends,
  output reg [31:0]  work_cycles,
  output reg [7:0]   symbol_count,
  input              work_clear_toggle,
  output reg         abort_mode_toggle,
  output reg         abort_dfe_toggle,

  // clock switch and resets
  input              switch_hold,
  input              mode_abort,
  input              dfe_rst_core,
  output             abort_done,

  // LBT decision and slot timer
  input              lbt_valid,
  input      [1:0]   lbt_candidate,
  input      [1:0]   lbt_pass,
  input      [1:0]   lbt_mask,
  input      [14:0]  lbt_slot_sample,

  // mapper
  output reg         map_start,
  output reg         map_size,
  output reg [3:0]   map_symbol,
  output reg [4:0]   map_slot,
  output reg [1:0]   map_mask,
  output reg         map_dmrs,
  output reg [4:0]   interlaces,
  output reg [15:0]  n_id,
  output reg         n_scid,
  output reg [14:0]  map_amp,
  input              map_done,
  input              mapper_idle,

  // IFFT and unload
  output reg         ifft_start,
  output reg         ifft_size,
  output reg [11:0]  pass_shift,
  output reg [1:0]   unload_shift,
  output reg [1:0]   unload_slot,
  input              ifft_idle,
  input              unload_done,
  input              cs_wvalid,
  output             cs_wready,
  input      [1:0]   cs_wslot,
  input      [8:0]   cs_waddr,
  input      [127:0] cs_wdata,

  // FIFO
  output             fifo_wvalid,
  output     [38:0]  fifo_wdata,
  input      [4:0]   fifo_free,
  output reg         fifo_flush,
  input              fifo_flush_done,
  input              end_toggle
);

  localparam [1:0] FREE  = 2'd0;
  localparam [1:0] FILL  = 2'd1;
  localparam [1:0] READY = 2'd2;
  localparam [1:0] DRAIN = 2'd3;

  localparam [1:0] EVENT_STARTED  = 2'd0;
  localparam [1:0] EVENT_RETURNED = 2'd1;
  localparam [1:0] EVENT_ENDED    = 2'd2;
  localparam [1:0] EVENT_ABORTED  = 2'd3;

  localparam [1:0] KIND_LIVE = 2'd3;

  localparam [1:0] SEQ_IDLE   = 2'd0;
  localparam [1:0] SEQ_LOAD   = 2'd1;
  localparam [1:0] SEQ_MAP    = 2'd2;
  localparam [1:0] SEQ_UNLOAD = 2'd3;

  localparam [1:0] ABORT_IDLE    = 2'd0;
  localparam [1:0] ABORT_FLUSH   = 2'd1;
  localparam [1:0] ABORT_RELEASE = 2'd2;

  integer s;
  integer g;
  integer k;
  integer m;
  integer d;

  // START SELECTOR AND CANDIDATE STORE CONNECTIONS
  wire         ss_waiting;
  wire         out_taken;
  wire         out_ignored;
  wire         out_start;
  wire         out_return;
  wire [1:0]   out_cand;
  wire [1:0]   out_slot;
  wire [1:0]   out_mask;
  wire         ss_tx_active;
  wire [1:0]   tx_cand;
  wire         rd_active;
  wire         live_take;
  wire         slot_done;
  wire [1:0]   slot_done_id;
  wire [9:0]   drain_passed;
  wire         first_valid;
  wire [1:0]   first_slot;
  wire [8:0]   first_word;
  wire         seq_valid;
  wire [1:0]   seq_slot;
  wire [8:0]   seq_word;
  wire         read_guard;
  wire [127:0] word_data;
  wire         wr_last;
  wire [1:0]   wr_last_slot;

  // TOGGLE EDGES
  // The register side and the FIFO clear their toggles with rst as well, on
  // a clk_cfg edge that can be the last one of the reset. The copies are
  // therefore reset to the same value instead of following the toggles,
  // which would see that clear as an event one cycle after the reset.
  reg          push_seen;
  reg          ack_seen;
  reg          clear_seen;
  reg          end_seen;
  reg  [1:0]   mask_sample;

  wire         push_event;
  wire         ack_event;
  wire         clear_event;
  wire         end_event;

  always @(posedge clk) begin
    if (rst) begin
      push_seen  <= 1'b0;
      ack_seen   <= 1'b0;
      clear_seen <= 1'b0;
      end_seen   <= 1'b0;
    end else begin
      push_seen  <= push_toggle;
      ack_seen   <= event_ack_toggle;
      clear_seen <= work_clear_toggle;
      end_seen   <= end_toggle;
    end
    mask_sample <= lbt_mask;
  end

  assign push_event  = ~rst & (push_toggle ^ push_seen);
  assign ack_event   = ~rst & (event_ack_toggle ^ ack_seen);
  assign clear_event = ~rst & (work_clear_toggle ^ clear_seen);
  assign end_event   = ~rst & (end_toggle ^ end_seen);

  // SEQUENCER STATE
  reg  [1:0]   seq_state;
  reg          sel_live;
  reg          sel_map_only;
  reg          sel_grant;
  reg  [1:0]   sel_cand;
  reg  [1:0]   sel_target;
  reg  [3:0]   sel_symbol;
  reg  [4:0]   sel_slot_number;
  reg          live_active;           // the transmission is in progress
  reg          live_grant;
  reg  [3:0]   live_left;             // live symbols still to be mapped

  wire         oldest_open;
  wire         other_open;
  wire         cand_grant;
  wire         cand_wanted;
  wire         cand_closed;
  wire         cand_open;
  wire         cand_map_only;
  wire         live_pending;
  wire         live_map_only;
  wire         live_wanted;
  wire [2:0]   slot_free;
  wire [2:0]   slot_behind_ok;
  wire         target_ok;
  wire [1:0]   target;
  wire [11:0]  cand_start;
  wire         seq_ready;
  wire         seq_choose;
  wire         sel_live_next;
  wire         sel_map_only_next;
  wire         sel_grant_next;
  wire [1:0]   sel_cand_next;
  wire [1:0]   load_mask;
  wire         assign_now;

  // GRANT COPIES
  reg          oldest;                // entry of the oldest grant held
  reg  [1:0]   held;
  reg          grant_used [0:1];
  reg          grant_started [0:1];
  reg          grant_returned [0:1];
  reg          grant_resolved [0:1];  // returned, ended or aborted
  reg  [1:0]   grant_mapped [0:1];    // candidates whose mapping has started
  reg          grant_size [0:1];
  reg  [4:0]   grant_interlaces [0:1];
  reg  [3:0]   grant_symbols [0:1];
  reg  [4:0]   grant_slot [0:1];
  reg  [11:0]  grant_start [0:1];
  reg  [13:0]  grant_dmrs [0:1];
  reg          grant_scid [0:1];
  reg  [15:0]  grant_nid [0:1];
  reg  [14:0]  grant_amp [0:1];
  reg  [11:0]  grant_pass [0:1];
  reg  [1:0]   grant_unload [0:1];

  reg          current_valid;
  reg          current;
  reg          grant_new;

  wire         push;
  wire         tail;
  wire         release_oldest;
  wire         current_valid_now;
  wire         current_now;
  wire         end_go;
  wire         abort_go;
  wire         resolve;

  // END AND ABORT
  // Both are registered first and act one cycle later, which keeps them off
  // the paths into the slot states. tx_active is still set in that cycle,
  // so abort_done does not rise early, and decisions are held meanwhile.
  // The transmission they refer to belongs to the current grant.
  reg          end_request;
  reg          abort_request;
  reg          abort_by_mode;
  reg          abort_by_dfe;

  always @(posedge clk) begin
    if (rst) begin
      end_request   <= 1'b0;
      abort_request <= 1'b0;
      abort_by_mode <= 1'b0;
      abort_by_dfe  <= 1'b0;
    end else begin
      end_request   <= end_event & ss_tx_active & ~rd_active & ~abort_go;
      abort_request <= (mode_abort | dfe_rst_core) & ss_tx_active & ~abort_go;
      abort_by_mode <= mode_abort;
      abort_by_dfe  <= dfe_rst_core;
    end
  end

  assign end_go   = end_request & ss_tx_active;
  assign abort_go = abort_request & ss_tx_active & ~end_request;
  assign resolve  = out_return | end_go | abort_go;

  assign push = push_event & (held != 2'd2);
  assign tail = (held == 2'd0) ? oldest : ~oldest;

  // A grant is held until its three candidates and, once it has started,
  // its live symbols have all been mapped.
  assign release_oldest = grant_used[oldest] & grant_resolved[oldest] & (grant_mapped[oldest] == 2'd3)
                          & ~(live_pending & (live_grant == oldest))
                          & ~(sel_grant == oldest & (seq_state == SEQ_LOAD || seq_state == SEQ_MAP));

  assign current_valid_now = (grant_used[oldest] & ~grant_resolved[oldest]) | (grant_used[~oldest] & ~grant_resolved[~oldest]);
  assign current_now       = (grant_used[oldest] & ~grant_resolved[oldest]) ? oldest : ~oldest;

  always @(posedge clk) begin
    if (rst) begin
      oldest        <= 1'b0;
      held          <= 2'd0;
      current_valid <= 1'b0;
      current       <= 1'b0;
      grant_new     <= 1'b0;
      grants_full   <= 1'b0;
      grant_count   <= 2'd0;
      for (g = 0; g < 2; g = g + 1) begin
        grant_used[g]     <= 1'b0;
        grant_started[g]  <= 1'b0;
        grant_returned[g] <= 1'b0;
        grant_resolved[g] <= 1'b0;
        grant_mapped[g]   <= 2'd0;
      end
    end else begin
      held        <= held + {1'b0, push} - {1'b0, release_oldest};
      grants_full <= (held + {1'b0, push} - {1'b0, release_oldest}) == 2'd2;
      grant_count <= held + {1'b0, push} - {1'b0, release_oldest};
      if (release_oldest) begin
        oldest             <= ~oldest;
        grant_used[oldest] <= 1'b0;
      end

      if (out_start)
        grant_started[current] <= 1'b1;
      if (out_return)
        grant_returned[current] <= 1'b1;
      if (resolve)
        grant_resolved[current] <= 1'b1;
      if (seq_choose && !sel_live_next)
        grant_mapped[sel_grant_next] <= sel_cand_next + 2'd1;

      if (push) begin
        grant_used[tail]     <= 1'b1;
        grant_started[tail]  <= 1'b0;
        grant_returned[tail] <= 1'b0;
        grant_resolved[tail] <= 1'b0;
        grant_mapped[tail]   <= 2'd0;
      end

      current_valid <= current_valid_now;
      current       <= current_now;
      grant_new     <= current_valid_now & (~current_valid | (current_now != current));
    end
  end

  always @(posedge clk) begin
    if (push) begin
      grant_size[tail]       <= grant_cfg[0];
      grant_interlaces[tail] <= grant_cfg[8:4];
      grant_symbols[tail]    <= grant_cfg[15:12];
      grant_slot[tail]       <= grant_cfg[20:16];
      grant_start[tail]      <= cand_sym[11:0];
      grant_dmrs[tail]       <= dmrs_cfg[13:0];
      grant_scid[tail]       <= dmrs_cfg[16];
      grant_nid[tail]        <= dmrs_id[15:0];
      grant_amp[tail]        <= dmrs_amp[14:0];
      grant_pass[tail]       <= scale[11:0];
      grant_unload[tail]     <= scale[13:12];
    end
  end

  // SLOT STATES
  reg  [1:0]   slot_state [0:2];
  reg          slot_behind [0:2];     // a DRAIN slot that a new symbol already targets
  reg          slot_owner [0:2];      // grant entry of the symbol held or targeted
  reg  [1:0]   slot_kind [0:2];       // candidate 0 to 2, or a live symbol
  reg  [1:0]   slot_mask [0:2];
  reg          slot_discard [0:2];    // the symbol still fills but will not be sent
  reg          slot_written [0:2];    // last word written behind a drain that has not ended

  reg  [1:0]   next_state [0:2];
  reg          next_behind [0:2];
  reg          next_owner [0:2];
  reg  [1:0]   next_kind [0:2];
  reg  [1:0]   next_mask [0:2];
  reg          next_discard [0:2];
  reg          next_written [0:2];
  reg          next_record;
  reg          next_drop;

  reg  [1:0]   lq_slot [0:1];         // live symbols in the order they are read
  reg  [1:0]   lq_count;
  reg          live_ready;

  // Events are applied in a fixed order, so that any of them can meet in
  // one cycle: assignment, last word, start of a drain, end or abort of a
  // drain, and drops of a grant's symbols.
  always @(*) begin
    for (s = 0; s < 3; s = s + 1) begin
      next_state[s]   = slot_state[s];
      next_behind[s]  = slot_behind[s];
      next_owner[s]   = slot_owner[s];
      next_kind[s]    = slot_kind[s];
      next_mask[s]    = slot_mask[s];
      next_discard[s] = slot_discard[s];
      next_written[s] = slot_written[s];

      // assignment
      if (assign_now && sel_target == s[1:0]) begin
        if (next_state[s] == FREE)
          next_state[s] = FILL;
        else
          next_behind[s] = 1'b1;
        next_owner[s]   = sel_grant;
        next_kind[s]    = sel_live ? KIND_LIVE : sel_cand;
        next_mask[s]    = load_mask;
        next_discard[s] = 1'b0;
        next_written[s] = 1'b0;
      end

      // last word written
      // A smaller symbol behind a drain can finish while the larger one is
      // still read, so its last word is kept until the drain ends.
      if (wr_last && wr_last_slot == s[1:0]) begin
        if (next_state[s] == FILL) begin
          next_state[s]   = next_discard[s] ? FREE : READY;
          next_discard[s] = 1'b0;
        end else if (next_state[s] == DRAIN && next_behind[s]) begin
          next_written[s] = 1'b1;
        end
      end

      // start of a drain
      if ((live_take && lq_slot[0] == s[1:0]) || (out_start && out_slot == s[1:0])) begin
        next_state[s]  = DRAIN;
        next_behind[s] = 1'b0;
      end

      // end or abort of a drain
      if (((slot_done && slot_done_id == s[1:0]) || abort_go) && next_state[s] == DRAIN) begin
        if (!next_behind[s])
          next_state[s] = FREE;
        else if (!next_written[s])
          next_state[s] = FILL;
        else if (next_discard[s])
          next_state[s] = FREE;
        else
          next_state[s] = READY;
        if (next_written[s])
          next_discard[s] = 1'b0;
        next_behind[s]  = 1'b0;
        next_written[s] = 1'b0;
      end

      // drops
      next_record = (next_state[s] == FILL) | (next_state[s] == READY) | ((next_state[s] == DRAIN) & next_behind[s]);
      next_drop   = next_record & ~next_discard[s] & (next_owner[s] == current)
                    & (resolve | (out_start & (next_kind[s] != KIND_LIVE) & (next_kind[s] != out_cand)));
      if (next_drop) begin
        if (next_state[s] == READY)
          next_state[s] = FREE;
        else
          next_discard[s] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 3; k = k + 1) begin
      if (rst) begin
        slot_state[k]   <= FREE;
        slot_behind[k]  <= 1'b0;
        slot_discard[k] <= 1'b0;
        slot_written[k] <= 1'b0;
        slot_ready[k]   <= 1'b0;
      end else begin
        slot_state[k]   <= next_state[k];
        slot_behind[k]  <= next_behind[k];
        slot_discard[k] <= next_discard[k];
        slot_written[k] <= next_written[k];
        slot_ready[k]   <= next_state[k] == READY;
      end
      slot_owner[k] <= next_owner[k];
      slot_kind[k]  <= next_kind[k];
      slot_mask[k]  <= next_mask[k];
    end
  end

  // CANDIDATE LOOKUP
  // Registered, so that the address step starts from flops.
  reg  [2:0]   cand_ready;
  reg  [5:0]   cand_slot;
  reg  [5:0]   cand_mask;
  reg  [2:0]   slot_draining;
  reg  [2:0]   lookup_ready;
  reg  [5:0]   lookup_slot;
  reg  [5:0]   lookup_mask;
  integer      c;

  always @(*) begin
    for (c = 0; c < 3; c = c + 1) begin
      lookup_ready[c]         = 1'b0;
      lookup_slot[2 * c +: 2] = 2'd0;
      lookup_mask[2 * c +: 2] = 2'd0;
      for (m = 0; m < 3; m = m + 1) begin
        if (slot_state[m] == READY && !slot_discard[m] && slot_owner[m] == current && slot_kind[m] == c[1:0]) begin
          lookup_ready[c]         = 1'b1;
          lookup_slot[2 * c +: 2] = m[1:0];
          lookup_mask[2 * c +: 2] = slot_mask[m];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cand_ready    <= 3'd0;
      slot_draining <= 3'd0;
    end else begin
      cand_ready <= lookup_ready;
      for (d = 0; d < 3; d = d + 1)
        slot_draining[d] <= next_state[d] == DRAIN;
    end
    cand_slot <= lookup_slot;
    cand_mask <= lookup_mask;
  end

  // LIVE QUEUE
  // The head's ready bit is registered, and cleared on a take so that the
  // start selector never sees the symbol it has just taken.
  always @(posedge clk) begin
    if (rst)
      live_ready <= 1'b0;
    else
      live_ready <= (lq_count != 2'd0) & (slot_state[lq_slot[0]] == READY) & ~live_take;
  end

  always @(posedge clk) begin
    if (rst || abort_go || end_go) begin
      lq_count <= 2'd0;
    end else begin
      if (live_take) begin
        lq_slot[0] <= lq_slot[1];
        if (assign_now && sel_live)
          lq_slot[lq_count == 2'd2] <= sel_target;
        lq_count <= lq_count - 2'd1 + {1'b0, assign_now & sel_live};
      end else if (assign_now && sel_live) begin
        lq_slot[lq_count[0]] <= sel_target;
        lq_count             <= lq_count + 2'd1;
      end
    end
  end

  // TRANSMISSION CONTEXT
  // An end or abort leaves live_left as it is, so that the live symbols not
  // yet mapped still take their REs and the PUSCH stream stays in step.
  reg  [3:0]   live_symbol;
  reg  [4:0]   live_slot_number;
  reg  [1:0]   live_mask;

  wire [11:0]  current_start;
  wire [3:0]   start_symbol;
  wire [3:0]   symbols_clamped;
  wire [4:0]   slot_number_next;

  assign current_start    = grant_start[current];
  assign start_symbol     = current_start[4 * out_cand +: 4];
  assign symbols_clamped  = (grant_symbols[current] == 4'd0) ? 4'd1 :
                            (grant_symbols[current] > 4'd14) ? 4'd14 : grant_symbols[current];
  assign slot_number_next = (grant_slot[current] >= 5'd19) ? 5'd0 : grant_slot[current] + 5'd1;

  always @(posedge clk) begin
    if (rst) begin
      live_active <= 1'b0;
      live_left   <= 4'd0;
    end else if (abort_go || end_go) begin
      live_active <= 1'b0;
    end else if (out_start) begin
      live_active      <= 1'b1;
      live_grant       <= current;
      live_left        <= symbols_clamped - 4'd1;
      live_mask        <= out_mask;
      if (start_symbol >= 4'd13) begin
        live_symbol      <= 4'd0;
        live_slot_number <= slot_number_next;
      end else begin
        live_symbol      <= start_symbol + 4'd1;
        live_slot_number <= grant_slot[current];
      end
    end else if (seq_choose && sel_live_next) begin
      live_left <= live_left - 4'd1;
      if (live_symbol >= 4'd13) begin
        live_symbol      <= 4'd0;
        live_slot_number <= (live_slot_number >= 5'd19) ? 5'd0 : live_slot_number + 5'd1;
      end else begin
        live_symbol <= live_symbol + 4'd1;
      end
    end
  end

  // SEQUENCER
  // In order: a remaining candidate of a grant that already started or was
  // returned, which is mapped for its REs only; the next live symbol, while
  // fewer than two wait, or for its REs only once the transmission was
  // aborted; the next candidate of the oldest grant. The next grant's
  // candidates wait until every live symbol has been chosen, so that the
  // stream order does not depend on when symbols finish.
  assign oldest_open   = grant_used[oldest] & (grant_mapped[oldest] != 2'd3);
  assign other_open    = grant_used[~oldest] & (grant_mapped[~oldest] != 2'd3);
  assign cand_grant    = oldest_open ? oldest : ~oldest;
  assign cand_wanted   = oldest_open | other_open;
  // a decision taken in this cycle closes the grant before its flags do
  assign cand_closed   = grant_started[cand_grant] | grant_returned[cand_grant]
                         | ((cand_grant == current) & (out_start | out_return));
  assign live_pending  = live_left != 4'd0;
  assign cand_open     = cand_wanted & ~(live_pending & (cand_grant != live_grant));
  assign cand_map_only = cand_open & cand_closed;
  assign live_map_only = live_pending & ~live_active;
  assign live_wanted   = live_active & live_pending & (lq_count != 2'd2) & ~abort_go;

  genvar t;
  generate
    for (t = 0; t < 3; t = t + 1) begin : gen_target
      assign slot_free[t]      = slot_state[t] == FREE;
      assign slot_behind_ok[t] = (slot_state[t] == DRAIN) & ~slot_behind[t];
    end
  endgenerate

  assign target_ok = (slot_free != 3'd0) | (slot_behind_ok != 3'd0);
  assign target    = slot_free[0] ? 2'd0 :
                     slot_free[1] ? 2'd1 :
                     slot_free[2] ? 2'd2 :
                     slot_behind_ok[0] ? 2'd0 :
                     slot_behind_ok[1] ? 2'd1 : 2'd2;

  assign cand_start        = grant_start[cand_grant];
  assign seq_ready         = (seq_state == SEQ_IDLE) & mapper_idle & ifft_idle & ~ifft_hold & ~rst;
  assign sel_map_only_next = cand_map_only | live_map_only;
  assign sel_live_next     = ~cand_map_only & (live_map_only | live_wanted);
  assign sel_grant_next    = sel_live_next ? live_grant : cand_grant;
  assign sel_cand_next     = grant_mapped[cand_grant];
  assign seq_choose        = seq_ready & (sel_map_only_next | (target_ok & (live_wanted | cand_open)));
  assign assign_now        = (seq_state == SEQ_LOAD) & ~sel_map_only;
  assign load_mask         = sel_live ? live_mask : (grant_size[sel_grant] ? {1'b0, mask_sample[0]} : mask_sample);

  always @(posedge clk) begin
    if (rst) begin
      seq_state    <= SEQ_IDLE;
      map_start    <= 1'b0;
      ifft_start   <= 1'b0;
      sel_live     <= 1'b0;
      sel_map_only <= 1'b0;
      sel_grant    <= 1'b0;
    end else begin
      map_start  <= 1'b0;
      ifft_start <= 1'b0;
      case (seq_state)
        SEQ_IDLE: begin
          if (seq_choose) begin
            seq_state       <= SEQ_LOAD;
            sel_live        <= sel_live_next;
            sel_map_only    <= sel_map_only_next;
            sel_grant       <= sel_grant_next;
            sel_cand        <= sel_cand_next;
            sel_target      <= target;
            sel_symbol      <= sel_live_next ? live_symbol : cand_start[4 * sel_cand_next +: 4];
            sel_slot_number <= sel_live_next ? live_slot_number : grant_slot[cand_grant];
          end
        end
        SEQ_LOAD: begin
          seq_state <= SEQ_MAP;
          map_start <= 1'b1;
        end
        SEQ_MAP: begin
          if (map_done) begin
            if (sel_map_only) begin
              seq_state <= SEQ_IDLE;
            end else begin
              seq_state  <= SEQ_UNLOAD;
              ifft_start <= 1'b1;
            end
          end
        end
        default: begin
          if (unload_done)
            seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // symbol fields, held from map_start to the next one
  wire [13:0]  load_dmrs;

  assign load_dmrs = grant_dmrs[sel_grant];

  always @(posedge clk) begin
    if (rst) begin
      map_size     <= 1'b0;
      map_symbol   <= 4'd0;
      map_slot     <= 5'd0;
      map_mask     <= 2'd0;
      map_dmrs     <= 1'b0;
      interlaces   <= 5'd0;
      n_id         <= 16'd0;
      n_scid       <= 1'b0;
      map_amp      <= 15'd0;
      ifft_size    <= 1'b0;
      pass_shift   <= 12'd0;
      unload_shift <= 2'd0;
      unload_slot  <= 2'd0;
    end else if (seq_state == SEQ_LOAD) begin
      map_size     <= grant_size[sel_grant];
      map_symbol   <= sel_symbol;
      map_slot     <= sel_slot_number;
      map_mask     <= load_mask;
      map_dmrs     <= load_dmrs[sel_symbol];
      interlaces   <= grant_interlaces[sel_grant];
      n_id         <= grant_nid[sel_grant];
      n_scid       <= grant_scid[sel_grant];
      map_amp      <= grant_amp[sel_grant];
      ifft_size    <= grant_size[sel_grant];
      pass_shift   <= grant_pass[sel_grant];
      unload_shift <= grant_unload[sel_grant];
      unload_slot  <= sel_target;
    end
  end

  always @(posedge clk) begin
    if (rst)
      ifft_stopped <= 1'b0;
    else
      ifft_stopped <= ifft_hold & mapper_idle & ifft_idle & (seq_state == SEQ_IDLE);
  end

  // ABORT
  reg  [1:0]   abort_state;

  always @(posedge clk) begin
    if (rst) begin
      abort_state       <= ABORT_IDLE;
      fifo_flush        <= 1'b0;
      abort_mode_toggle <= 1'b0;
      abort_dfe_toggle  <= 1'b0;
    end else begin
      case (abort_state)
        ABORT_IDLE: begin
          if (abort_go) begin
            abort_state       <= ABORT_FLUSH;
            fifo_flush        <= 1'b1;
            abort_mode_toggle <= abort_mode_toggle ^ abort_by_mode;
            abort_dfe_toggle  <= abort_dfe_toggle ^ abort_by_dfe;
          end
        end
        ABORT_FLUSH: begin
          if (fifo_flush_done) begin
            abort_state <= ABORT_RELEASE;
            fifo_flush  <= 1'b0;
          end
        end
        default: begin
          if (!fifo_flush_done)
            abort_state <= ABORT_IDLE;
        end
      endcase
    end
  end

  assign abort_done = ~ss_tx_active & (abort_state == ABORT_IDLE);

  // EVENT QUEUE
  // Eight entries: two grants give at most four events, and the events of
  // grants already released wait here too while the register side is in
  // reset.
  reg  [3:0]   event_entry [0:7];
  reg  [2:0]   event_read;
  reg  [2:0]   event_write;
  reg  [3:0]   event_count;

  wire         event_a;
  wire         event_b;
  wire [3:0]   event_a_value;
  wire [3:0]   event_b_value;
  wire         event_pop;
  wire [3:0]   event_space;

  assign event_a       = out_start | out_return;
  assign event_a_value = out_start ? {EVENT_STARTED, out_cand} : {EVENT_RETURNED, 2'd0};
  assign event_b       = end_go | abort_go;
  assign event_b_value = end_go ? {EVENT_ENDED, tx_cand} : {EVENT_ABORTED, tx_cand};
  assign event_pop     = ack_event & (event_count != 4'd0);
  assign event_space   = 4'd8 - event_count + {3'd0, event_pop};

  always @(posedge clk) begin
    if (rst) begin
      event_read  <= 3'd0;
      event_write <= 3'd0;
      event_count <= 4'd0;
    end else begin
      if (event_a && event_b && event_space >= 4'd2) begin
        event_entry[event_write]        <= event_a_value;
        event_entry[event_write + 3'd1] <= event_b_value;
        event_write                     <= event_write + 3'd2;
        event_count                     <= event_count + 4'd2 - {3'd0, event_pop};
      end else if ((event_a || event_b) && event_space >= 4'd1) begin
        event_entry[event_write] <= event_a ? event_a_value : event_b_value;
        event_write              <= event_write + 3'd1;
        event_count              <= event_count + 4'd1 - {3'd0, event_pop};
      end else begin
        event_count <= event_count - {3'd0, event_pop};
      end
      if (event_pop)
        event_read <= event_read + 3'd1;
    end
  end

  assign event_valid = event_count != 4'd0;
  assign event_code  = event_valid ? event_entry[event_read][3:2] : 2'd0;
  assign event_cand  = event_valid ? event_entry[event_read][1:0] : 2'd0;

  // COUNTERS
  wire         work_busy;

  assign work_busy = (seq_state != SEQ_IDLE) | ~mapper_idle | ~ifft_idle;

  always @(posedge clk) begin
    if (rst) begin
      cnt_decisions <= 16'd0;
      cnt_ignored   <= 16'd0;
      cnt_returns   <= 16'd0;
      cnt_ends      <= 16'd0;
      work_cycles   <= 32'd0;
      symbol_count  <= 8'd0;
    end else begin
      if (out_taken)
        cnt_decisions <= cnt_decisions + 16'd1;
      if (out_ignored)
        cnt_ignored <= cnt_ignored + 16'd1;
      if (out_return)
        cnt_returns <= cnt_returns + 16'd1;
      if (end_go)
        cnt_ends <= cnt_ends + 16'd1;
      if (clear_event) begin
        work_cycles  <= 32'd0;
        symbol_count <= 8'd0;
      end else begin
        if (work_busy)
          work_cycles <= work_cycles + 32'd1;
        if (unload_done)
          symbol_count <= symbol_count + 8'd1;
      end
    end
  end

  assign tx_active     = ss_tx_active;
  assign grant_waiting = ss_waiting;

  // START SELECTOR
  // A clock switch that begins in the cycle after a decision must still stop
  // it, or the switch could go ahead under a transmission that starts then.
  // A DFE reset or abort seen only with the decision is enough, because it
  // aborts a transmission that starts meanwhile.
  wire         decision_hold;
  wire         decision_hold_now;

  assign decision_hold     = switch_hold | mode_abort | dfe_rst_core | abort_request | (abort_state != ABORT_IDLE);
  assign decision_hold_now = switch_hold | mode_abort;

  startsel u_startsel (
    .clk             (clk),
    .rst             (rst),
    .lbt_valid       (lbt_valid),
    .lbt_candidate   (lbt_candidate),
    .lbt_pass        (lbt_pass),
    .lbt_slot_sample (lbt_slot_sample),
    .hold            (decision_hold),
    .hold_now        (decision_hold_now),
    .grant_new       (grant_new),
    .grant_valid     (current_valid),
    .grant_size      (grant_size[current]),
    .grant_start     (grant_start[current]),
    .grant_symbols   (grant_symbols[current]),
    .cand_ready      (cand_ready),
    .cand_slot       (cand_slot),
    .cand_mask       (cand_mask),
    .grant_waiting   (ss_waiting),
    .out_taken       (out_taken),
    .out_ignored     (out_ignored),
    .out_start       (out_start),
    .out_return      (out_return),
    .out_cand        (out_cand),
    .out_slot        (out_slot),
    .out_mask        (out_mask),
    .tx_active       (ss_tx_active),
    .tx_cand         (tx_cand),
    .rd_active       (rd_active),
    .tx_end          (end_go),
    .tx_abort        (abort_go),
    .live_ready      (live_ready),
    .live_slot       (lq_slot[0]),
    .live_take       (live_take),
    .slot_done       (slot_done),
    .slot_done_id    (slot_done_id),
    .drain_passed    (drain_passed),
    .first_valid     (first_valid),
    .first_slot      (first_slot),
    .first_word      (first_word),
    .seq_valid       (seq_valid),
    .seq_slot        (seq_slot),
    .seq_word        (seq_word),
    .read_guard      (read_guard),
    .word_data       (word_data),
    .fifo_free       (fifo_free),
    .fifo_wvalid     (fifo_wvalid),
    .fifo_wdata      (fifo_wdata)
  );

  // CANDIDATE STORE
  candstore u_candstore (
    .clk           (clk),
    .rst           (rst),
    .first_valid   (first_valid),
    .first_slot    (first_slot),
    .first_word    (first_word),
    .seq_valid     (seq_valid),
    .seq_slot      (seq_slot),
    .seq_word      (seq_word),
    .read_guard    (read_guard),
    .word_data     (word_data),
    .slot_draining (slot_draining),
    .drain_passed  (drain_passed),
    .unload_size   (ifft_size),
    .cs_wvalid     (cs_wvalid),
    .cs_wready     (cs_wready),
    .cs_wslot      (cs_wslot),
    .cs_waddr      (cs_waddr),
    .cs_wdata      (cs_wdata),
    .wr_last       (wr_last),
    .wr_last_slot  (wr_last_slot)
  );

endmodule
