  // CLOCK ENGINE
  // The testbench never sees clk_core. A clk_core edge is a rising edge of
  // the selected pin at which cfg_phase toggles, because cfg_phase comes from
  // a register that toggles on every clk_core edge. Every agent on clk_core
  // or clk_cfg drives its inputs and takes a snapshot of the outputs at the
  // falling edge after a clk_core edge, and counts handshakes from that
  // snapshot at the next clk_core edge.
  localparam int PLL = 0;
  localparam int SR = 1;
  localparam int SCAN = 2;

  localparam int STOPPED = 0;
  localparam int RUNNING = 1;
  localparam int SWITCHING = 2;
  localparam int HOLD_EDGES = 6;

  real    rise_time [0:2];
  real    toggle_time [0:2];
  int     core_state;
  int     source;
  int     next_source;
  bit     core_judging;
  longint core_edges;
  longint cfg_edges;
  bit     core_reset_request;
  bit     switch_request;
  real    last_old_edge;
  bit     old_edge_readys;
  int     old_edges;
  int     hold_edges_left;
  longint hold_end_edge;        // clk_core edges counted at the last held edge of a switch
  int     switches_done;
  longint switch_cfg_edge;      // clk_cfg edges counted when the new source ran
  real    min_low_phase;
  real    core_reset_time;
  event   clock_tick;         // every falling edge of a clock pin, for the sequence's waits
  event   core_tick;          // every clk_core edge

  function automatic string pin_name(input int pin);
    if (pin == PLL)
      return "clk_pll";
    if (pin == SR)
      return "clk_sr";
    return "clk_scan";
  endfunction

  function automatic real period_of(input int pin);
    if (pin == PLL)
      return pll_period;
    if (pin == SR)
      return sr_period;
    return scan_period;
  endfunction

  bit phase_matched;

  always @(cfg_phase) begin
    if (test_mode && core_judging)
      bench_error("cfg_phase changes in test mode, so clk_cfg's gate is not held open");
    phase_matched = 1'b0;
    for (int pin = 0; pin < 3; pin++)
      if ($realtime == rise_time[pin]) begin
        toggle_time[pin] = $realtime;
        phase_matched = 1'b1;
      end
    // An asynchronous clear of cfg_phase as rst_n falls is no clock edge.
    if (core_judging && !test_mode && !(!rst_n && $realtime == core_reset_time)) begin
      if (!rst_n)
        bench_error("cfg_phase toggles while rst_n is low, so clk_core has not stopped");
      else if (!phase_matched)
        bench_error("cfg_phase changes away from every rising clock edge (clk_core glitch)");
      else if (core_state == RUNNING && $realtime != rise_time[source])
        bench_error($sformatf("clk_core runs from another pin while %s is selected", pin_name(source)));
      else if (core_state == SWITCHING && $realtime != rise_time[source] && $realtime != rise_time[next_source])
        bench_error("clk_core runs from a pin that takes no part in the mode switch");
    end
  end

  function automatic void core_fall(input int pin);
    core_step(pin);
    -> clock_tick;
  endfunction

  function automatic void core_step(input int pin);
    bit seen_edge;
    seen_edge = 1'b0;
    case (core_state)
      STOPPED: begin
        // Outputs only change asynchronously here, so the snapshot follows
        // the source's falling edges until clk_core restarts.
        if (pin == SCAN)
          return;
        if (!rst_n || toggle_time[pin] != rise_time[pin]) begin
          if (pin == source)
            take_snapshot();
          return;
        end
        if (core_judging && pin != source)
          bench_error($sformatf("clk_core restarts from %s, %s is selected", pin_name(pin), pin_name(source)));
        source = pin;
        core_state = RUNNING;
        seen_edge = 1'b1;
      end
      RUNNING: begin
        if (pin != source)
          return;

        // clk_cfg is clk_core in test mode, so cfg_phase stays high
        if (test_mode) begin
          if (core_judging && cfg_phase !== 1'b1)
            bench_error("cfg_phase is not high in test mode, so clk_cfg does not follow every clk_core edge");
          toggle_time[pin] = rise_time[pin];
        end
        seen_edge = (toggle_time[pin] == rise_time[pin]);
        if (!seen_edge) begin
          if (core_judging)
            bench_error($sformatf("no clk_core edge on a rising edge of %s (cfg_phase did not toggle)", pin_name(pin)));
          else
            core_state = STOPPED;
          return;
        end
      end
      default: begin
        if (pin == source) begin
          seen_edge = (toggle_time[pin] == rise_time[pin]);
          if (!seen_edge)
            return;
          last_old_edge = rise_time[pin];
        end else if (pin == next_source) begin
          if (toggle_time[pin] != rise_time[pin] || rise_time[pin] == rise_time[source])
            return;
          finish_switch(pin);
          seen_edge = 1'b1;
        end else
          return;
      end
    endcase

    core_edges++;
    account_edge();
    drive_core();
    take_snapshot();
    -> core_tick;

    // requests from the sequence, taken in the low phase
    if (core_state == RUNNING && core_reset_request) begin
      core_reset_request = 1'b0;
      rst_n = 1'b0;
      core_reset_time = $realtime;
      core_state = STOPPED;
      pusch_valid = 1'b0;
      lbt_valid = 1'b0;
      lbt_step = 0;
      take_snapshot();
    end
    if (core_state == RUNNING && switch_request) begin
      switch_request = 1'b0;
      mode_eco = !mode_eco;
      next_source = mode_eco ? SR : PLL;
      last_old_edge = rise_time[source];
      old_edge_readys = 1'b0;
      old_edges = 0;
      core_state = SWITCHING;
    end
  endfunction

  function automatic void finish_switch(input int pin);
    real low_phase;
    low_phase = rise_time[pin] - (last_old_edge + period_of(source) / 2.0);
    if (low_phase < min_low_phase)
      min_low_phase = low_phase;
    if (low_phase < 0.45 - 0.0005)
      bench_error($sformatf("clk_core low phase of %0.3f ns across the switch to %s", low_phase, pin_name(pin)));
    if (old_edge_readys)
      bench_error($sformatf("a ready output was high at the last %s edge before the switch", pin_name(source)));
    $display("%s: clk_core moved from %s to %s at %0.3f ns after %0d old-source edges, low phase %0.3f ns",
             test_name, pin_name(source), pin_name(pin), $realtime, old_edges, low_phase);
    source = pin;
    core_state = RUNNING;
    hold_edges_left = 4;
    switch_cfg_edge = cfg_edges;
    switches_done++;
  endfunction

  // SNAPSHOT
  logic        s_cfg_phase;
  logic        s_pusch_valid;
  logic        s_pusch_ready;
  logic        s_lbt_valid;
  logic        s_awvalid;
  logic        s_awready;
  logic        s_wvalid;
  logic        s_wready;
  logic        s_bvalid;
  logic        s_bready;
  logic [1:0]  s_bresp;
  logic        s_arvalid;
  logic        s_arready;
  logic        s_rvalid;
  logic        s_rready;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  logic        s_grant_valid;
  logic [1:0]  s_grant_event;
  logic [1:0]  s_grant_candidate;

  function automatic void take_snapshot();
    s_cfg_phase = cfg_phase;
    s_pusch_valid = pusch_valid;
    s_pusch_ready = pusch_ready;
    s_lbt_valid = lbt_valid;
    s_awvalid = s_axi_awvalid;
    s_awready = s_axi_awready;
    s_wvalid = s_axi_wvalid;
    s_wready = s_axi_wready;
    s_bvalid = s_axi_bvalid;
    s_bready = s_axi_bready;
    s_bresp = s_axi_bresp;
    s_arvalid = s_axi_arvalid;
    s_arready = s_axi_arready;
    s_rvalid = s_axi_rvalid;
    s_rready = s_axi_rready;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;
    s_grant_valid = grant_valid;
    s_grant_event = grant_event;
    s_grant_candidate = grant_candidate;
  endfunction

  function automatic void account_edge();
    bit readys;
    bit held;
    readys = s_pusch_ready | s_awready | s_wready | s_arready;
    held = 1'b0;
    if (hold_edges_left > 0) begin
      held = 1'b1;
      if (readys)
        bench_error($sformatf("a ready output is high %0d clk_core cycles after the switch", 5 - hold_edges_left));
      hold_edges_left--;
      if (hold_edges_left == 0)
        hold_end_edge = core_edges;
    end
    // The ready outputs are low from the sixth old-source edge after a
    // mode_eco change: two synchronizer stages, the hold register, the ready
    // registers and the clk_cfg edge that moves the AXI ones.
    if (core_state == SWITCHING) begin
      old_edges++;
      old_edge_readys = readys;
      held = (old_edges >= HOLD_EDGES);
      if (held && readys)
        bench_error($sformatf("a ready output is high %0d %s cycles after mode_eco changed",
                              old_edges, pin_name(source)));
    end

    // grant_valid has no handshake, so a pulse in the window can be missed or
    // seen twice by a neighbour that is re-taking clk_cfg's phase. It is
    // checked at every clk_core edge because the neighbour may hold either
    // phase there.
    if (held && s_grant_valid)
      bench_error($sformatf("grant_valid is high inside the mode switch window (%s event, candidate %0d)",
                            event_name(s_grant_event), s_grant_candidate));

    if (s_pusch_valid && s_pusch_ready)
      pusch_accept();
    if (s_lbt_valid)
      lbt_sent++;
    if (s_cfg_phase) begin
      cfg_edges++;
      axi_account();
      grant_account();
    end
  endfunction

  function automatic void drive_core();
    pusch_drive();
    lbt_drive();
    if (s_cfg_phase)
      axi_drive();
  endfunction

  // PUSCH SOURCE
  int     pusch_next;
  bit     pusch_enable;
  bit     pusch_gaps;
  bit     pusch_stalled;      // no new beat is offered
  longint pusch_taken;

  function automatic void pusch_accept();
    if (pusch_next >= beat_total)
      bench_error("a PUSCH beat was taken beyond the end of pusch.hex");
    pusch_next++;
    pusch_taken++;
    pusch_valid = 1'b0;
  endfunction

  function automatic void pusch_drive();
    if (pusch_valid)
      return;
    if (pusch_enable && !pusch_stalled && pusch_next < beat_total && (!pusch_gaps || $urandom_range(3, 0) != 0)) begin
      pusch_valid = 1'b1;
      pusch_data = pusch_mem[pusch_next][63:0];
    end else
      pusch_data = {$urandom, $urandom};
  endfunction

  // Move the stream to another beat, after an abort left beats unused.
  function automatic void pusch_jump(input int beat);
    pusch_next = beat;
    if (pusch_valid)
      pusch_data = pusch_mem[beat][63:0];
  endfunction

  // LBT ENGINE
  int          lbt_step;
  bit          lbt_request;
  logic [14:0] lbt_request_time;
  logic [1:0]  lbt_request_pass;
  logic [1:0]  lbt_request_candidate;
  logic [1:0]  lbt_mask_value;
  longint      lbt_sent;

  // The slot timer is set one cycle ahead of the strobe and held one cycle
  // after it. Between decisions it and the decision fields carry noise.
  function automatic void lbt_drive();
    lbt_mask = lbt_mask_value;
    case (lbt_step)
      0: begin
        lbt_valid = 1'b0;
        lbt_pass = 2'($urandom);
        lbt_candidate = 2'($urandom);
        if (lbt_request) begin
          lbt_slot_sample = lbt_request_time;
          lbt_step = 1;
        end else
          lbt_slot_sample = 15'($urandom);
      end
      1: begin
        lbt_valid = 1'b1;
        lbt_pass = lbt_request_pass;
        lbt_candidate = lbt_request_candidate;
        lbt_step = 2;
      end
      2: begin
        lbt_valid = 1'b0;
        lbt_pass = 2'($urandom);
        lbt_candidate = 2'($urandom);
        lbt_step = 3;
      end
      default: begin
        lbt_request = 1'b0;
        lbt_slot_sample = 15'($urandom);
        lbt_step = 0;
      end
    endcase
  endfunction

  // AXI4-LITE MASTER
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ANY_RESPONSE = -1;
  localparam int QUEUE = 1024;

  int          w_posted;
  int          w_issued;
  int          w_done;
  logic [11:0] w_addr [QUEUE];
  logic [31:0] w_data [QUEUE];
  logic [3:0]  w_strb [QUEUE];
  logic [1:0]  w_resp [QUEUE];
  longint      w_edge [QUEUE];
  bit          aw_taken;
  bit          wd_taken;

  int          r_posted;
  int          r_issued;
  int          r_done;
  logic [11:0] r_addr [QUEUE];
  logic [31:0] r_data [QUEUE];
  longint      r_edge [QUEUE];
  bit          ar_taken;

  bit          axi_judging;
  bit          axi_random_ready;
  longint      axi_reset_edge;

  function automatic bit axi_in_reset();
    return !s_axi_aresetn && (cfg_edges - axi_reset_edge >= 4);
  endfunction

  // During a switch new transfers wait until the readys are held, so that
  // they stay pending across it.
  function automatic void axi_drive();
    int k;
    bit hold_back;
    hold_back = (core_state == SWITCHING && old_edges < HOLD_EDGES);
    if (w_issued == w_done && w_issued < w_posted && !hold_back) begin
      k = w_issued % QUEUE;
      s_axi_awaddr = w_addr[k];
      s_axi_wdata = w_data[k];
      s_axi_wstrb = w_strb[k];
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      aw_taken = 1'b0;
      wd_taken = 1'b0;
      w_issued++;
    end else if (w_issued == w_done) begin
      s_axi_awaddr = 12'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    s_axi_bready = axi_judging && (!axi_random_ready || $urandom_range(3, 0) != 0);

    if (r_issued == r_done && r_issued < r_posted && !hold_back) begin
      k = r_issued % QUEUE;
      s_axi_araddr = r_addr[k];
      s_axi_arvalid = 1'b1;
      ar_taken = 1'b0;
      r_issued++;
    end else if (r_issued == r_done)
      s_axi_araddr = 12'($urandom);
    s_axi_rready = axi_judging && (!axi_random_ready || $urandom_range(3, 0) != 0);
  endfunction

  function automatic void axi_account();
    bit write_waiting;
    bit read_waiting;
    int k;
    write_waiting = (w_issued > w_done) && aw_taken && wd_taken;
    read_waiting = (r_issued > r_done) && ar_taken;
    if (axi_judging) begin
      if (axi_in_reset()) begin
        if (s_awready || s_wready || s_bvalid || s_arready || s_rvalid)
          bench_error("an AXI ready or valid output is high while s_axi_aresetn holds the registers in reset");
      end else begin
        if (s_bvalid && !write_waiting)
          bench_error("s_axi_bvalid is high with no write waiting for its response");
        if (s_rvalid && !read_waiting)
          bench_error("s_axi_rvalid is high with no read waiting for its data");
        if (s_awvalid && s_wvalid && s_awready != s_wready)
          bench_error("s_axi_awready and s_axi_wready do not rise together");
      end
    end

    // write channel
    k = w_done % QUEUE;
    if (write_waiting && s_bvalid && s_bready) begin
      w_resp[k] = s_bresp;
      w_done++;
    end
    if (s_awvalid && s_awready && !aw_taken) begin
      aw_taken = 1'b1;
      s_axi_awvalid = 1'b0;
      w_edge[k] = cfg_edges;
    end
    if (s_wvalid && s_wready && !wd_taken) begin
      wd_taken = 1'b1;
      s_axi_wvalid = 1'b0;
    end

    // read channel
    k = r_done % QUEUE;
    if (read_waiting && s_rvalid && s_rready) begin
      if (s_rresp != 2'b00)
        bench_error($sformatf("s_axi_rresp is %0d for a read of 0x%03h", s_rresp, r_addr[k]));
      r_data[k] = s_rdata;
      r_done++;
    end
    if (s_arvalid && s_arready && !ar_taken) begin
      ar_taken = 1'b1;
      s_axi_arvalid = 1'b0;
      r_edge[k] = cfg_edges;
    end
  endfunction

  // GRANT STATUS MONITOR
  localparam int STARTED = 0;
  localparam int RETURNED = 1;
  localparam int ENDED = 2;
  localparam int ABORTED = 3;

  localparam int G_NONE = 0;
  localparam int G_PUSHED = 1;
  localparam int G_STARTED = 2;
  localparam int G_DONE = 3;

  int expect_code [$];
  int expect_candidate [$];
  int expect_grant [$];
  int     grant_phase [MAX_GRANTS];
  longint done_edge [MAX_GRANTS];     // clk_core edges counted when the grant's last event was seen
  int     events_seen;

  function automatic string event_name(input int code);
    case (code)
      STARTED: return "STARTED";
      RETURNED: return "RETURNED";
      ENDED: return "ENDED";
      default: return "ABORTED";
    endcase
  endfunction

  function automatic void expect_event(input int g, input int code, input int candidate);
    expect_grant.push_back(g);
    expect_code.push_back(code);
    expect_candidate.push_back(candidate);
  endfunction

  // Change the awaited end of grant g, for an abort or a core reset.
  function automatic void replace_end(input int g, input int code);
    for (int k = 0; k < expect_grant.size(); k++)
      if (expect_grant[k] == g && expect_code[k] == ENDED) begin
        if (code < 0) begin
          expect_grant.delete(k);
          expect_code.delete(k);
          expect_candidate.delete(k);
        end else
          expect_code[k] = code;
        return;
      end
  endfunction

  function automatic void grant_account();
    int g;
    if (!s_grant_valid || !axi_judging)
      return;
    if (axi_in_reset()) begin
      bench_error("grant_valid is high while s_axi_aresetn holds the registers in reset");
      return;
    end
    events_seen++;
    if (expect_code.size() == 0) begin
      bench_error($sformatf("unexpected grant event %s, candidate %0d",
                            event_name(s_grant_event), s_grant_candidate));
      return;
    end
    g = expect_grant[0];
    if (s_grant_event != expect_code[0] || s_grant_candidate != expect_candidate[0])
      bench_error($sformatf("grant %0d: grant event %s candidate %0d, expected %s candidate %0d",
                            g, event_name(s_grant_event), s_grant_candidate,
                            event_name(expect_code[0]), expect_candidate[0]));
    if (expect_code[0] == ENDED && !dfe_complete[g])
      bench_error($sformatf("grant %0d: ENDED after %0d of its %0d DFE samples",
                            g, dfe_seen[g], g_samples[g]));
    grant_phase[g] = (expect_code[0] == STARTED) ? G_STARTED : G_DONE;
    if (grant_phase[g] == G_DONE)
      done_edge[g] = core_edges;
    void'(expect_grant.pop_front());
    void'(expect_code.pop_front());
    void'(expect_candidate.pop_front());
  endfunction

  // DFE MONITOR
  bit     dfe_judging;
  bit     dfe_open;
  bit     dfe_aborting;
  longint dfe_rises;
  longint dfe_abort_rise;
  int     dfe_abort_edges;
  int     dfe_grant;
  int     dfe_pos;
  int     dfe_spacing;
  int     dfe_idle;
  bit     dfe_late_allowed;
  int     dfe_missed_strobes;     // gaps seen to open inside a transmission
  int     dfe_late_strobes;       // strobes that found no sample, counted when the gap closes
  bit     dfe_complete [MAX_GRANTS];
  int     dfe_seen [MAX_GRANTS];
  int     dfe_symbols [MAX_GRANTS];   // samples flagged first
  longint dfe_total_seen;

  function automatic void dfe_start(input int g);
    dfe_open = 1'b1;
    dfe_aborting = 1'b0;
    dfe_grant = g;
    dfe_pos = 0;
    dfe_idle = 0;
    dfe_spacing = (fft_size(g) == 2048) ? 2 : 4;
  endfunction

  // Samples may still appear on the first clk_dfe edges after a reset or
  // abort, until the synchronized reset or flush reaches the read side, and
  // must then match the prefix.
  function automatic void dfe_abort(input int edges);
    dfe_aborting = 1'b1;
    dfe_abort_rise = dfe_rises;
    dfe_abort_edges = edges;
  endfunction

  function automatic void dfe_fall();
    logic [38:0] expected;
    int index;
    if (!dfe_judging)
      return;
    if (dfe_aborting && dfe_rises - dfe_abort_rise > dfe_abort_edges) begin
      dfe_aborting = 1'b0;
      dfe_open = 1'b0;
    end
    dfe_idle++;
    if (!dfe_valid) begin
      if (dfe_open && !dfe_aborting && dfe_pos > 0 && dfe_idle == dfe_spacing + 1) begin
        if (dfe_late_allowed) begin
          dfe_missed_strobes++;
          flags_expected[FLAG_UNDERFLOW] = 1'b1;
        end else
          bench_error($sformatf("grant %0d: gap in the DFE samples after sample %0d of %0d",
                                dfe_grant, dfe_pos, g_samples[dfe_grant]));
      end
      return;
    end
    if (!dfe_open) begin
      bench_error("dfe_valid is high outside a transmission");
      return;
    end

    // A late sample still waits for the strobe, which keeps its rate.
    if (dfe_pos > 0 && !dfe_aborting && dfe_idle != dfe_spacing) begin
      if (dfe_late_allowed && dfe_idle % dfe_spacing == 0) begin
        dfe_late_strobes += dfe_idle / dfe_spacing - 1;
        $display("%s: grant %0d: DFE sample %0d came %0d strobes late at %0.3f ns", test_name, dfe_grant, dfe_pos,
                 dfe_idle / dfe_spacing - 1, $realtime);
      end else
        bench_error($sformatf("grant %0d: DFE sample %0d came %0d clk_dfe cycles after the previous one, expected %0d",
                              dfe_grant, dfe_pos, dfe_idle, dfe_spacing));
    end
    index = g_sample_base[dfe_grant] + dfe_pos;
    expected = dfe_mem[index];
    if (dfe_i != expected[15:0] || dfe_q != expected[31:16] || dfe_first != expected[36]
        || (expected[36] && dfe_symbol != expected[35:32]))
      bench_error($sformatf("grant %0d sample %0d (line %0d of dfe.hex): I %0d Q %0d first %0d symbol %0d, expected I %0d Q %0d first %0d symbol %0d",
                            dfe_grant, dfe_pos, index + 1,
                            $signed(dfe_i), $signed(dfe_q), dfe_first, dfe_symbol,
                            $signed(expected[15:0]), $signed(expected[31:16]), expected[36], expected[35:32]));
    dfe_pos++;
    dfe_seen[dfe_grant]++;
    if (dfe_first)
      dfe_symbols[dfe_grant]++;
    dfe_total_seen++;
    dfe_idle = 0;
    if (dfe_pos == g_samples[dfe_grant]) begin
      dfe_open = 1'b0;
      dfe_aborting = 1'b0;
      dfe_complete[dfe_grant] = 1'b1;
      if (!expected[37])
        bench_error($sformatf("grant %0d: dfe.hex does not flag its last sample", dfe_grant));
    end else if (expected[37])
      bench_error($sformatf("grant %0d: dfe.hex flags sample %0d as last", dfe_grant, dfe_pos - 1));
  endfunction

  // AGENT START
  function automatic void agents_init();
    for (int pin = 0; pin < 3; pin++) begin
      rise_time[pin] = -1.0;
      toggle_time[pin] = -2.0;
    end
    core_state = STOPPED;
    source = PLL;
    next_source = PLL;
    core_judging = 1'b0;
    core_edges = 0;
    cfg_edges = 0;
    core_reset_request = 1'b0;
    switch_request = 1'b0;
    hold_edges_left = 0;
    hold_end_edge = 0;
    switches_done = 0;
    min_low_phase = 1000.0;

    pusch_valid = 1'b0;
    pusch_data = 64'h0;
    pusch_next = 0;
    pusch_enable = 1'b0;
    pusch_gaps = 1'b0;
    pusch_stalled = 1'b0;
    pusch_taken = 0;

    lbt_valid = 1'b0;
    lbt_candidate = 2'b00;
    lbt_pass = 2'b00;
    lbt_mask = 2'b00;
    lbt_slot_sample = 15'h0;
    lbt_step = 0;
    lbt_request = 1'b0;
    lbt_mask_value = 2'b00;
    lbt_sent = 0;

    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b0;
    w_posted = 0;
    w_issued = 0;
    w_done = 0;
    r_posted = 0;
    r_issued = 0;
    r_done = 0;
    aw_taken = 1'b0;
    wd_taken = 1'b0;
    ar_taken = 1'b0;
    axi_judging = 1'b0;
    axi_random_ready = 1'b1;
    axi_reset_edge = 0;

    events_seen = 0;
    for (int g = 0; g < MAX_GRANTS; g++) begin
      grant_phase[g] = G_NONE;
      done_edge[g] = 0;
      dfe_complete[g] = 1'b0;
      dfe_seen[g] = 0;
      dfe_symbols[g] = 0;
    end

    dfe_judging = 1'b0;
    dfe_open = 1'b0;
    dfe_aborting = 1'b0;
    dfe_grant = 0;
    dfe_pos = 0;
    dfe_spacing = 2;
    dfe_idle = 0;
    dfe_late_allowed = 1'b0;
    dfe_missed_strobes = 0;
    dfe_late_strobes = 0;
    dfe_total_seen = 0;
    dfe_rises = 0;
    watchdog_ns = 0.0;
    take_snapshot();
  endfunction
