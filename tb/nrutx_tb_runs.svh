  // BACKGROUND REGISTER TRAFFIC
  // Writes to DMRS_ID, one after another, while traffic_on is set.
  bit          traffic_on;
  bit          traffic_busy;
  logic [15:0] traffic_value;
  int          traffic_writes;
  int          traffic_ticket;

  initial begin
    traffic_on = 1'b0;
    traffic_busy = 1'b0;
    traffic_value = 16'h0;
    traffic_writes = 0;
    forever begin
      while (!(traffic_on))
        @(clock_tick);
      traffic_busy = 1'b1;
      while (traffic_on) begin
        traffic_value = traffic_value + 16'h0101;
        traffic_ticket = post_write(DMRS_ID_ADDR, {16'h0, traffic_value}, 4'hF);
        while (!(w_done > traffic_ticket))
          @(clock_tick);
        check_response(traffic_ticket, OKAY);
        traffic_writes++;
      end
      traffic_busy = 1'b0;
    end
  end

  // FLAGS
  task automatic check_flag_cleared_by_w1c(input int flag);
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, $sformatf("FLAGS bit %0d once its event has happened", flag));
    reg_write(FLAGS_ADDR, {27'h0, ~flags_expected});
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, "FLAGS after writing ones to clear bits");
    reg_write(FLAGS_ADDR, 32'(1 << flag));
    flags_expected[flag] = 1'b0;
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, $sformatf("FLAGS after clearing bit %0d", flag));
  endtask

  task automatic check_setup_registers(input int g, input logic [31:0] amp, input string what);
    reg_expect(GRANT_CFG_ADDR, g_cfg[g], 32'h001F_F1F1, what);
    reg_expect(CAND_SYM_ADDR, g_cand_sym[g], 32'h0000_0FFF, what);
    reg_expect(DMRS_CFG_ADDR, g_dmrs_cfg[g], 32'h0001_3FFF, what);
    reg_expect(DMRS_ID_ADDR, g_dmrs_id[g], 32'h0000_FFFF, what);
    reg_expect(DMRS_AMP_ADDR, amp, 32'h0000_7FFF, what);
    reg_expect(SCALE_ADDR, g_scale[g], 32'h0000_3FFF, what);
  endtask

  // An access offered while clk_core is stopped or in the first cycle
  // after a reset pin is released must complete, once.
  task automatic access_after_reset(input logic [31:0] amp, input string what);
    int read_ticket;
    int write_ticket;
    int reads_before;
    int writes_before;
    reads_before = r_done;
    writes_before = w_done;
    read_ticket = post_read(ID_ADDR);
    write_ticket = post_write(DMRS_AMP_ADDR, amp, 4'hF);
    if (core_state == STOPPED) begin
      axi_drive();
      take_snapshot();
    end
    wait_read(read_ticket);
    wait_write(write_ticket);
    if (r_data[read_ticket % QUEUE] != ID_VALUE)
      bench_error($sformatf("%s: ID read gives 0x%08h", what, r_data[read_ticket % QUEUE]));
    check_response(write_ticket, OKAY);
    wait_core_edges(32);
    if (r_done != reads_before + 1 || w_done != writes_before + 1)
      bench_error($sformatf("%s: %0d reads and %0d writes completed, expected one each",
                            what, r_done - reads_before, w_done - writes_before));
  endtask

  // The FLAGS read and a GRANT_PUSH with every strobe set are offered in
  // the first cycle after the release, and a DMRS_AMP write queues behind
  // the push. GRANT_CFG is back at 0, so the push is refused for SYMBOLS 0
  // alone, and the read, taken with it, shows what the reset left.
  task automatic access_after_axi_reset(input logic [31:0] amp);
    int flags_ticket;
    int amp_ticket;
    int push_ticket;
    int reads_before;
    int writes_before;
    reads_before = r_done;
    writes_before = w_done;
    flags_ticket = post_read(FLAGS_ADDR);
    push_ticket = post_write(GRANT_PUSH_ADDR, 32'h1, 4'hF);
    amp_ticket = post_write(DMRS_AMP_ADDR, amp, 4'hF);
    wait_read(flags_ticket);
    wait_write(amp_ticket);
    check_response(push_ticket, SLVERR);
    check_response(amp_ticket, OKAY);
    if (r_edge[flags_ticket % QUEUE] > w_edge[push_ticket % QUEUE])
      bench_error("access after s_axi_aresetn: the FLAGS read was taken after the push");
    else if (r_data[flags_ticket % QUEUE] != 32'h0)
      bench_error($sformatf("access after s_axi_aresetn: FLAGS reads 0x%08h, expected 0", r_data[flags_ticket % QUEUE]));
    wait_core_edges(32);
    if (r_done != reads_before + 1 || w_done != writes_before + 2)
      bench_error($sformatf("access after s_axi_aresetn: %0d reads and %0d writes completed, expected one and two",
                            r_done - reads_before, w_done - writes_before));
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0300, "STATUS.GRANT_COUNT after the push with SYMBOLS 0 from the register reset");
    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic core_reset_in_traffic(input int g);
    logic [31:0] amp;
    core_reset_request = 1'b1;
    begin_wait("rst_n to be asserted", 1000.0);
    while (!(!rst_n))
      @(clock_tick);
    end_wait();
    $display("%s: rst_n asserted at %0.3f ns, %0d samples of grant %0d presented",
             test_name, $realtime, dfe_seen[g], g);

    // the clk_core side forgets both grants and their pending events
    dfe_abort(3);
    replace_end(g, -1);
    aborted[g] = 1'b1;
    grant_phase[g] = G_DONE;
    taken_expected = 0;
    ignored_expected = 0;
    returns_expected = 0;
    ends_expected = 0;
    symbols_last = 8'h00;
    flags_expected[FLAG_ABORT_CORE_RESET] = 1'b1;
    #300;
    if (g + 1 < grant_total)
      pusch_jump(g_beat_base[g + 1]);

    amp = 32'h0000_2D4B;
    rst_n = 1'b1;
    access_after_reset(amp, "access after rst_n");
    if (source != (mode_eco ? SR : PLL))
      bench_error("clk_core restarted on the wrong pin after rst_n");

    check_setup_registers(g, amp, "set-up registers kept through rst_n");
    reg_expect(CTRL_ADDR, 32'h0, 32'h1, "CTRL kept through rst_n");
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0376, "STATUS after rst_n (no grant, no slot ready)");
    reg_expect(OUTCOMES_ADDR, 32'h0, 32'hFFFF_FFFF, "OUTCOMES after rst_n");
    reg_expect(SYMBOL_COUNT_ADDR, 32'h0, 32'hFF, "SYMBOL_COUNT after rst_n");
    check_decisions("DECISIONS after rst_n");
    check_flag_cleared_by_w1c(FLAG_ABORT_CORE_RESET);
  endtask

  task automatic axi_reset_in_traffic(input int g);
    logic [31:0] amp;
    logic [31:0] status;

    // a reserved slot sets PUSH_REFUSED for the reset to clear
    reg_read(STATUS_ADDR, status);
    reg_write(GRANT_CFG_ADDR, (g_cfg[g] & ~32'h001F_0000) | (32'd25 << 16));
    reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
    reg_expect(STATUS_ADDR, status, 32'h0000_0300, "STATUS.GRANT_COUNT after a push with slot 25 in mid-traffic");
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after a push with slot 25 in mid-traffic");

    s_axi_aresetn = 1'b0;
    axi_reset_edge = cfg_edges;
    flags_expected[FLAG_PUSH_REFUSED] = 1'b0;
    $display("%s: s_axi_aresetn asserted at %0.3f ns, %0d samples of grant %0d presented",
             test_name, $realtime, dfe_seen[g], g);

    // the transmission runs on and its ENDED event waits for the port
    begin_wait($sformatf("the last sample of grant %0d during the register reset", g), 2000000.0);
    while (!(dfe_complete[g]))
      @(clock_tick);
    end_wait();
    #3000;
    if (grant_phase[g] == G_DONE)
      bench_error("ENDED was presented while s_axi_aresetn was low");

    amp = 32'h0000_1A5C;
    s_axi_aresetn = 1'b1;
    access_after_axi_reset(amp);
    wait_grant_phase(g, G_DONE, "the ENDED event held through the register reset");

    reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after s_axi_aresetn");
    reg_expect(FLAGS_ADDR, 32'h0, 32'hFFFF_FFFF, "FLAGS after s_axi_aresetn");
    reg_expect(GRANT_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, "GRANT_CFG after s_axi_aresetn");
    reg_expect(CAND_SYM_ADDR, 32'h0, 32'hFFFF_FFFF, "CAND_SYM after s_axi_aresetn");
    reg_expect(DMRS_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, "DMRS_CFG after s_axi_aresetn");
    reg_expect(DMRS_ID_ADDR, 32'h0, 32'hFFFF_FFFF, "DMRS_ID after s_axi_aresetn");
    reg_expect(DMRS_AMP_ADDR, amp, 32'hFFFF_FFFF, "DMRS_AMP written after s_axi_aresetn");
    reg_expect(SCALE_ADDR, 32'h0, 32'hFFFF_FFFF, "SCALE after s_axi_aresetn");
    check_decisions("DECISIONS kept through s_axi_aresetn");
  endtask

  task automatic dfe_reset_in_traffic(input int g);
    dfe_rst_n = 1'b0;
    $display("%s: dfe_rst_n asserted at %0.3f ns, %0d samples of grant %0d presented",
             test_name, $realtime, dfe_seen[g], g);
    dfe_abort(3);
    replace_end(g, ABORTED);
    ends_expected--;
    aborted[g] = 1'b1;
    flags_expected[FLAG_ABORT_DFE_RESET] = 1'b1;
    #200;
    dfe_rst_n = 1'b1;
    wait_grant_phase(g, G_DONE, "the ABORTED event after dfe_rst_n");
    access_after_reset(32'h0000_3C21, "access after dfe_rst_n");
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0002, "STATUS.TX_ACTIVE after the abort");
    check_flag_cleared_by_w1c(FLAG_ABORT_DFE_RESET);
  endtask

  // TRANSFERS ACROSS RST_N
  // rst_n falls a fraction of a clk_core cycle after the clk_cfg edge that
  // raised the readys, so clk_cfg stops with the handshake unfinished and the
  // master's valids held. The transfer must then finish exactly once after
  // the restart, and not on the first clk_cfg edge, where the clk_core side
  // is still in reset.
  longint restart_cfg_edge;     // clk_cfg edges counted when rst_n was released

  task automatic core_reset_at_readys(input bit write_channel, input real delay_ns, input int beat,
                                      input string what);
    real   edge_time;
    real   release_time;
    string high_readys;

    begin_wait({"the readys of ", what}, 5000.0);
    if (write_channel)
      @(posedge s_axi_awready);
    else
      @(posedge s_axi_arready);
    end_wait();
    edge_time = $realtime;
    if (edge_time != rise_time[source] || delay_ns >= period_of(source) / 2.0)
      bench_fatal($sformatf("%s: rst_n cannot fall %0.3f ns after the clk_cfg edge of the readys", what, delay_ns));

    #(delay_ns);
    if (write_channel && !(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready))
      bench_error($sformatf("%s: the write valids and readys are not all high as rst_n falls", what));
    if (!write_channel && !(s_axi_arvalid && s_axi_arready))
      bench_error($sformatf("%s: s_axi_arvalid and s_axi_arready are not both high as rst_n falls", what));

    // the clock engine stops at the falling edge after this
    core_reset_time = $realtime;
    rst_n = 1'b0;
    core_reset_request = 1'b1;
    $display("%s: rst_n asserted at %0.3f ns, %0.3f ns after the clk_cfg edge that raised the readys of %s",
             test_name, $realtime, $realtime - edge_time, what);

    // no ready may be high while rst_n is low
    high_readys = "";
    release_time = $realtime + 2.5 * dfe_period;
    #0.001;
    while ($realtime < release_time) begin
      if (s_axi_awready && high_readys == "")
        high_readys = "s_axi_awready";
      if (s_axi_wready && high_readys == "")
        high_readys = "s_axi_wready";
      if (s_axi_arready && high_readys == "")
        high_readys = "s_axi_arready";
      @(clock_tick);
    end
    if (high_readys != "")
      bench_error($sformatf("%s: %s is high while rst_n is low", what, high_readys));
    if (core_state != STOPPED)
      bench_fatal($sformatf("%s: clk_core did not stop with rst_n", what));

    // the reset empties the skid buffer, and clears the clk_core counters
    pusch_jump(beat);
    taken_expected = 0;
    ignored_expected = 0;
    returns_expected = 0;
    ends_expected = 0;
    symbols_last = 8'h00;

    rst_n = 1'b1;
    restart_cfg_edge = cfg_edges;
    begin_wait("clk_core to restart after rst_n", 5000.0);
    while (!(core_state == RUNNING))
      @(clock_tick);
    end_wait();
    if (source != (mode_eco ? SR : PLL))
      bench_error("clk_core restarted on the wrong pin after rst_n");
  endtask

  task automatic write_across_core_reset(input logic [11:0] addr, input logic [31:0] data, input real delay_ns,
                                         input int beat, input string what);
    int ticket;
    int writes_before;
    writes_before = w_done;
    ticket = post_write(addr, data, 4'hF);
    core_reset_at_readys(1'b1, delay_ns, beat, what);
    wait_write(ticket);
    check_response(ticket, OKAY);
    if (w_edge[ticket % QUEUE] <= restart_cfg_edge + 1)
      bench_error($sformatf("%s: taken on the first clk_cfg edge after the restart, with the clk_core side in reset", what));
    wait_core_edges(32);
    if (w_done != writes_before + 1)
      bench_error($sformatf("%s: %0d responses, expected one", what, w_done - writes_before));
  endtask

  task automatic read_across_core_reset(input logic [11:0] addr, input real delay_ns, input int beat,
                                        input string what, output logic [31:0] data);
    int ticket;
    int reads_before;
    reads_before = r_done;
    ticket = post_read(addr);
    core_reset_at_readys(1'b0, delay_ns, beat, what);
    wait_read(ticket);
    data = r_data[ticket % QUEUE];
    if (r_edge[ticket % QUEUE] <= restart_cfg_edge + 1)
      bench_error($sformatf("%s: taken on the first clk_cfg edge after the restart, with the clk_core side in reset", what));
    wait_core_edges(32);
    if (r_done != reads_before + 1)
      bench_error($sformatf("%s: %0d answers, expected one", what, r_done - reads_before));
  endtask

  // Grant g is pushed and its candidates computed, then a STATUS read
  // across rst_n must give the restarted block, which holds no grant. The
  // grant is then pushed again across rst_n, and that push must be held and
  // its grant sent as usual.
  task automatic grant_across_core_resets(input int g);
    logic [31:0] status;
    longint      total;

    push_grant(g);
    wait_candidates(g);
    reg_expect(STATUS_ADDR, 32'h0000_0174, 32'h0000_0376, "STATUS with one grant waiting and three candidates ready");
    read_across_core_reset(STATUS_ADDR, 0.2, g_beat_base[g], "a STATUS read", status);
    if ((status & 32'h0000_0376) != 32'h0)
      bench_error($sformatf("a STATUS read across rst_n gives 0x%08h, expected no grant, slot or transmission",
                            status));
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0376, "STATUS after rst_n dropped a waiting grant");
    check_decisions("DECISIONS after rst_n dropped a waiting grant");

    read_symbols(total);
    symbol_base[g] = total;
    write_across_core_reset(GRANT_PUSH_ADDR, 32'h1, 0.1, g_beat_base[g], "a GRANT_PUSH");
    $display("%s: grant %0d pushed across rst_n at %0.3f ns", test_name, g, $realtime);
    poll(STATUS_ADDR, 32'h0000_0300, 32'h0000_0100, 5000.0, "STATUS.GRANT_COUNT after the push across rst_n");
  endtask

  // With the IFFT held, a twiddle entry is written wrong and then right
  // across rst_n. The first grant's transforms use every entry, so its
  // samples show whether the second write reached the twiddle macros.
  task automatic twiddle_across_core_reset();
    int index;
    index = 200;
    reg_write(CTRL_ADDR, 32'h1);
    poll(STATUS_ADDR, 32'h1, 32'h1, 50000.0, "STATUS.IFFT_STOPPED with the hold set");
    reg_write(TWIDDLE_ADDR + 12'(4 * index), ~twiddle_mem[index][31:0], OKAY);
    write_across_core_reset(TWIDDLE_ADDR + 12'(4 * index), twiddle_mem[index][31:0], 0.3, g_beat_base[0],
                            "a twiddle window write");
    reg_expect(CTRL_ADDR, 32'h1, 32'hFFFF_FFFF, "CTRL kept through rst_n");
    reg_expect(STATUS_ADDR, 32'h1, 32'h0000_0377, "STATUS after rst_n with the IFFT held");
    reg_write(CTRL_ADDR, 32'h0);
  endtask

  // LATE LIVE SYMBOL
  // The PUSCH source stops until a strobe finds the FIFO empty, and then
  // resumes, so a live symbol reaches the DFE port late and must carry on
  // in order from where the samples stopped.
  task automatic stall_until_late(input int g);
    int missed_before;
    int late_before;
    int position;
    begin_wait($sformatf("sample %0d of grant %0d", g_stall[g], g), 2000000.0);
    while (!(dfe_seen[g] >= g_stall[g]))
      @(clock_tick);
    end_wait();
    pusch_stalled = 1'b1;
    dfe_late_allowed = 1'b1;
    missed_before = dfe_missed_strobes;
    late_before = dfe_late_strobes;
    $display("%s: PUSCH source stopped at %0.3f ns, %0d samples of grant %0d presented",
             test_name, $realtime, dfe_seen[g], g);

    begin_wait("a DFE strobe that finds no sample while the PUSCH source is stopped", 400000.0);
    while (!(dfe_missed_strobes > missed_before))
      @(clock_tick);
    end_wait();
    pusch_stalled = 1'b0;
    position = dfe_seen[g];
    $display("%s: PUSCH source resumed at %0.3f ns, %0d samples of grant %0d presented",
             test_name, $realtime, position, g);

    begin_wait("the late live symbol", 100000.0);
    while (!(dfe_seen[g] >= position + 64))
      @(clock_tick);
    end_wait();
    dfe_late_allowed = test_mode;
    if (dfe_late_strobes == late_before)
      bench_error("the DFE port showed no late sample after the gap");
    check_flag_cleared_by_w1c(FLAG_UNDERFLOW);
  endtask

  // The live symbols that an abort left unmapped still take their beats, so
  // once the block is idle the stream stands at the next grant's first beat.
  // The skid buffer may already hold two beats of that grant.
  task automatic stream_after_abort(input int g);
    int next_beat;
    wait_idle($sformatf("the live symbols of grant %0d after its abort", g));
    next_beat = (g + 1 < grant_total) ? g_beat_base[g + 1] : beat_total;
    if (pusch_next < next_beat || pusch_next > next_beat + 2)
      bench_error($sformatf("grant %0d: %0d PUSCH beats taken once the block is idle after its abort, the next grant begins at beat %0d",
                            g, pusch_next, next_beat));
  endtask

  // STREAM ORDER ACROSS GRANTS
  real    decision_time;        // falling edge after the clk_core edge that took the last decision
  longint decisions_timed;

  initial begin
    decision_time = 0.0;
    decisions_timed = 0;
    forever begin
      @(core_tick);
      if (lbt_sent != decisions_timed) begin
        decisions_timed = lbt_sent;
        decision_time = $realtime;
      end
    end
  end

  // Beats taken by the candidates and the first live symbols of a started
  // grant. DMRS symbols take none.
  function automatic int beats_through(input int g, input int live);
    int data_symbols;
    int counted;
    int symbol;
    data_symbols = 0;
    counted = 0;
    for (int k = 0; k < 3 + g_live[g]; k++) begin
      symbol = (k < 3) ? start_symbol(g, k) : (start_symbol(g, grant_result[g]) + k - 2) % 14;
      if (!g_dmrs_cfg[g][symbol]) begin
        data_symbols++;
        if (k < 3 + live)
          counted++;
      end
    end
    return (data_symbols == 0) ? 0 : g_beats[g] / data_symbols * counted;
  endfunction

  // Grant g goes in while grant g - 1 holds its three candidates and waits
  // for its decision, so that the live symbols of g - 1 and the candidates
  // of g both wait for the IFFT once g - 1 starts.
  task automatic push_before_decision(input int g);
    if (g >= 2)
      wait_grant_phase(g - 2, G_DONE, "the end of its transmission, to free a grant copy");
    poll(STATUS_ADDR, 32'h0000_0070, 32'h0000_0070, 200000.0,
         $sformatf("STATUS.SLOT_READY with the three candidates of grant %0d", g - 1));
    push_grant(g);
    reg_expect(STATUS_ADDR, 32'h0000_0274, 32'h0000_0376,
               $sformatf("STATUS with grant %0d pushed behind grant %0d and its three candidates", g, g - 1));
  endtask

  // After an abort the grant stays held until its live symbols not yet
  // mapped have taken their beats.
  task automatic grant_held_until_mapped(input int g);
    logic [31:0] status;
    int          last_beat;
    bit          held_seen;
    real         deadline;
    last_beat = g_beat_base[g] + g_beats[g];
    held_seen = 1'b0;
    deadline = $realtime + 100000.0;
    forever begin
      reg_read(STATUS_ADDR, status);
      if (status[9:8] == 2'd0)
        break;
      if (pusch_next < last_beat)
        held_seen = 1'b1;
      if ($realtime > deadline)
        bench_fatal($sformatf("grant %0d: STATUS.GRANT_COUNT still %0d after its abort, %0d PUSCH beats taken of %0d",
                              g, status[9:8], pusch_next, last_beat));
      wait_core_edges(32);
    end
    if (pusch_next < last_beat)
      bench_error($sformatf("grant %0d: STATUS.GRANT_COUNT fell to 0 after its abort with %0d PUSCH beats taken, its live symbols end at beat %0d",
                            g, pusch_next, last_beat));
    else if (!held_seen)
      bench_error($sformatf("grant %0d: STATUS.GRANT_COUNT never showed the aborted grant held with beats still to take", g));
    else
      $display("%s: grant %0d: held after its abort until its live symbols took beat %0d", test_name, g, last_beat - 1);
  endtask

  task automatic abort_by_dfe_reset(input int g);
    dfe_rst_n = 1'b0;
    $display("%s: dfe_rst_n asserted at %0.3f ns, %0d samples of grant %0d presented",
             test_name, $realtime, dfe_seen[g], g);
    dfe_abort(3);
    replace_end(g, ABORTED);
    ends_expected--;
    aborted[g] = 1'b1;
    flags_expected[FLAG_ABORT_DFE_RESET] = 1'b1;
    #(3.0 * dfe_period);
    dfe_rst_n = 1'b1;
    grant_held_until_mapped(g);
    wait_grant_phase(g, G_DONE, "the ABORTED event after dfe_rst_n");
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0002, "STATUS.TX_ACTIVE after the abort");
    check_flag_cleared_by_w1c(FLAG_ABORT_DFE_RESET);
  endtask

  // The interruption of grant g, timed from its decision, must land once live
  // symbol 1 has taken its beats and before live symbol 2 takes any.
  task automatic interrupt_after_decision(input int g);
    real start;
    int  live_end;

    // a grant pushed behind this one maps its candidates with its own mask,
    // and they are unloaded after this grant's symbols
    if (g + 1 < grant_total && g_early_push[g + 1]) begin
      lbt_mask_value = g_mask[g + 1];
      symbol_base[g + 1] = symbol_base[g] + grant_symbols(g);
    end
    if (g_interruption[g] == INTERRUPTION_NONE)
      return;

    start = decision_time + g_interruption_start[g];
    if ($realtime > start)
      bench_error($sformatf("grant %0d: the interruption was due %0d ns after the decision, the sequence came %0.0f ns late",
                            g, g_interruption_start[g], $realtime - start));
    else
      #(start - $realtime);
    live_end = g_beat_base[g] + beats_through(g, 1);
    if (pusch_next < live_end || pusch_next > live_end + 2)
      bench_error($sformatf("grant %0d: %0d PUSCH beats taken at the interruption, live symbol 1 ends at beat %0d",
                            g, pusch_next, live_end));

    case (g_interruption[g])
      STALL_PUSCH: begin
        pusch_stalled = 1'b1;
        $display("%s: PUSCH source stopped at %0.3f ns for %0d ns, %0d beats taken", test_name, $realtime,
                 g_interruption_length[g], pusch_next);
        #(g_interruption_length[g]);
        pusch_stalled = 1'b0;
      end
      HOLD_IFFT: begin
        reg_write(CTRL_ADDR, 32'h1);
        $display("%s: CTRL.IFFT_HOLD set at %0.3f ns for %0d ns, %0d beats taken", test_name, $realtime,
                 g_interruption_length[g], pusch_next);
        #(start + g_interruption_length[g] - $realtime);
        reg_write(CTRL_ADDR, 32'h0);
      end
      ABORT_DFE_RESET:
        abort_by_dfe_reset(g);
      default:
        fork
          mode_abort_in_traffic(g);
          grant_held_until_mapped(g);
        join
    endcase
  endtask

  // MODE SWITCH WITH TRAFFIC
  // A write and a read posted with the switch request are issued once the
  // readys must be held, and stay pending until the new source runs.
  task automatic switch_with_hold_offer(input logic [31:0] amp);
    int switches_before;
    int read_ticket;
    int write_ticket;
    switches_before = switches_done;
    switch_request = 1'b1;
    while (!(core_state == SWITCHING))
      @(clock_tick);
    read_ticket = post_read(ID_ADDR);
    write_ticket = post_write(DMRS_AMP_ADDR, amp, 4'hF);
    begin_wait("the clock switch", 20000.0);
    while (!(switches_done > switches_before))
      @(clock_tick);
    end_wait();
    wait_read(read_ticket);
    wait_write(write_ticket);
    check_response(write_ticket, OKAY);
    if (r_data[read_ticket % QUEUE] != ID_VALUE)
      bench_error($sformatf("ID read across the switch gives 0x%08h", r_data[read_ticket % QUEUE]));
    if (r_edge[read_ticket % QUEUE] <= switch_cfg_edge || w_edge[write_ticket % QUEUE] <= switch_cfg_edge)
      bench_error("a transfer offered during the switch was taken before the new source ran");
    reg_expect(DMRS_AMP_ADDR, amp, 32'hFFFF_FFFF, "DMRS_AMP written across the switch");
    reg_expect(STATUS_ADDR, {28'h0, mode_eco, 3'b000}, 32'h8, "STATUS.ECO_ACTIVE after the switch");
  endtask

  // In turn, the switch lands while grant g's first candidate is mapped.
  // After an overlapped push it follows the end of grant g - 1, by which
  // time every beat of grant g has been taken, so only the skid buffer can
  // take beats of the next grant across it.
  task automatic switch_with_traffic(input int g);
    int beats_before;
    int writes_before;
    bit beats_due;

    begin_wait($sformatf("the first beats of grant %0d", g), 100000.0);
    while (!(pusch_next >= g_beat_base[g] + 32))
      @(clock_tick);
    end_wait();
    traffic_on = 1'b1;
    wait_core_edges(64);
    traffic_on = 1'b0;
    while (!(!traffic_busy))
      @(clock_tick);

    beats_before = pusch_next;
    beats_due = (g_beat_base[g] + g_beats[g] - pusch_next > 16);
    switch_with_hold_offer(32'h0000_5A5A ^ 32'(g));

    // ready outputs return on the new source
    writes_before = traffic_writes;
    traffic_on = 1'b1;
    begin_wait("PUSCH beats and register writes after the switch", 20000.0);
    while (!((pusch_next > beats_before + 16 || !beats_due) && traffic_writes > writes_before + 4))
      @(clock_tick);
    end_wait();
    traffic_on = 1'b0;
    while (!(!traffic_busy))
      @(clock_tick);
    reg_expect(DMRS_ID_ADDR, {16'h0, traffic_value}, 32'hFFFF_FFFF, "DMRS_ID after the writes around the switch");
    $display("%s: %0d PUSCH beats and %0d register writes taken across the switch", test_name,
             pusch_next - beats_before, traffic_writes - writes_before + 1);
  endtask

  // WORKLOAD FIGURE
  task automatic measure_symbol_cycles(input int g, input string figure);
    longint total;
    logic [31:0] cycles;
    forever begin
      read_symbols(total);
      if (total >= symbol_base[g] + 4)
        break;
      if (total < symbol_base[g] + 3)
        wait_core_edges(64);
    end
    reg_read(WORK_CYCLES_ADDR, cycles);
    $display("FIGURE %s %0d", figure, cycles);
  endtask

  // REGISTER CHECKS
  task automatic register_reset_values();
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(STATUS_ADDR, {28'h0, mode_eco, 3'b000}, 32'hFFFF_FFFF, "STATUS reset value");
    reg_expect(FLAGS_ADDR, 32'h0, 32'hFFFF_FFFF, "FLAGS reset value");
    reg_expect(GRANT_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, "GRANT_CFG reset value");
    reg_expect(CAND_SYM_ADDR, 32'h0, 32'hFFFF_FFFF, "CAND_SYM reset value");
    reg_expect(DMRS_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, "DMRS_CFG reset value");
    reg_expect(DMRS_ID_ADDR, 32'h0, 32'hFFFF_FFFF, "DMRS_ID reset value");
    reg_expect(DMRS_AMP_ADDR, 32'h0, 32'hFFFF_FFFF, "DMRS_AMP reset value");
    reg_expect(SCALE_ADDR, 32'h0, 32'hFFFF_FFFF, "SCALE reset value");
    reg_expect(GRANT_PUSH_ADDR, 32'h0, 32'hFFFF_FFFF, "GRANT_PUSH reads zero");
    reg_expect(DECISIONS_ADDR, 32'h0, 32'hFFFF_FFFF, "DECISIONS reset value");
    reg_expect(OUTCOMES_ADDR, 32'h0, 32'hFFFF_FFFF, "OUTCOMES reset value");
    reg_expect(WORK_CYCLES_ADDR, 32'h0, 32'hFFFF_FFFF, "WORK_CYCLES reset value");
    reg_expect(SYMBOL_COUNT_ADDR, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT reset value");
  endtask

  task automatic read_write_register(input logic [11:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] pattern [3];
    pattern[0] = 32'hFFFF_FFFF;
    pattern[1] = 32'hA5C3_5A3C;
    pattern[2] = 32'h0000_0000;
    for (int k = 0; k < 3; k++) begin
      reg_write(addr, pattern[k]);
      reg_expect(addr, pattern[k] & mask, 32'hFFFF_FFFF, $sformatf("%s after writing 0x%08h", name, pattern[k]));
    end
  endtask

  task automatic register_access_checks();
    logic [31:0] old_value;
    logic [31:0] data;
    int write_ticket;
    int read_ticket;
    bit same_cycle_seen;

    // read and write
    read_write_register(CTRL_ADDR, 32'h0000_0001, "CTRL");
    read_write_register(GRANT_CFG_ADDR, 32'h001F_F1F1, "GRANT_CFG");
    read_write_register(CAND_SYM_ADDR, 32'h0000_0FFF, "CAND_SYM");
    read_write_register(DMRS_CFG_ADDR, 32'h0001_3FFF, "DMRS_CFG");
    read_write_register(DMRS_ID_ADDR, 32'h0000_FFFF, "DMRS_ID");
    read_write_register(DMRS_AMP_ADDR, 32'h0000_7FFF, "DMRS_AMP");
    read_write_register(SCALE_ADDR, 32'h0000_3FFF, "SCALE");

    // read-only registers ignore writes
    reg_write(ID_ADDR, 32'h0, ANY_RESPONSE);
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF, ANY_RESPONSE);
    reg_expect(STATUS_ADDR, {28'h0, mode_eco, 3'b000}, 32'hFFFF_FFFF, "STATUS after a write");
    reg_write(DECISIONS_ADDR, 32'hFFFF_FFFF, ANY_RESPONSE);
    reg_expect(DECISIONS_ADDR, 32'h0, 32'hFFFF_FFFF, "DECISIONS after a write");
    reg_write(OUTCOMES_ADDR, 32'hFFFF_FFFF, ANY_RESPONSE);
    reg_expect(OUTCOMES_ADDR, 32'h0, 32'hFFFF_FFFF, "OUTCOMES after a write");
    reg_write(SYMBOL_COUNT_ADDR, 32'hFFFF_FFFF, ANY_RESPONSE);
    reg_expect(SYMBOL_COUNT_ADDR, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT after a write");
    reg_write(WORK_CYCLES_ADDR, 32'hFFFF_FFFF);
    reg_expect(WORK_CYCLES_ADDR, 32'h0, 32'hFFFF_FFFF, "WORK_CYCLES after a write (cleared)");

    // byte address bits 1:0 are ignored
    reg_write(DMRS_ID_ADDR | 12'h3, 32'h0000_6B1D);
    reg_expect(DMRS_ID_ADDR | 12'h2, 32'h0000_6B1D, 32'hFFFF_FFFF, "DMRS_ID written and read at unaligned byte addresses");

    // a write with a byte strobe clear changes nothing
    reg_write(DMRS_ID_ADDR, 32'h0000_1234, SLVERR, 4'b1110);
    reg_write(DMRS_ID_ADDR, 32'h0000_1234, SLVERR, 4'b0111);
    reg_write(DMRS_ID_ADDR, 32'h0000_1234, SLVERR, 4'b0000);
    reg_write(CTRL_ADDR, 32'h0000_0001, SLVERR, 4'b1110);
    reg_expect(DMRS_ID_ADDR, 32'h0000_6B1D, 32'hFFFF_FFFF, "DMRS_ID after writes with a strobe clear");
    reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after a write with a strobe clear");
    reg_expect(FLAGS_ADDR, 32'h0, 32'hFFFF_FFFF, "FLAGS after writes with a strobe clear");
    reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR, 4'b0111);
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0300, "STATUS.GRANT_COUNT after a push with a strobe clear");
    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after a push with a strobe clear");

    // unmapped addresses read zero and ignore writes
    reg_expect(12'h02C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x02C");
    reg_expect(12'h040, 32'h0, 32'hFFFF_FFFF, "unmapped 0x040");
    reg_expect(12'h3FC, 32'h0, 32'hFFFF_FFFF, "unmapped 0x3FC");
    reg_expect(12'h800, 32'h0, 32'hFFFF_FFFF, "unmapped 0x800");
    reg_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    reg_write(12'h02C, 32'hFFFF_FFFF, OKAY);
    reg_write(12'h040, 32'hFFFF_FFFF, OKAY);
    reg_write(12'h3FC, 32'hFFFF_FFFF, OKAY);
    reg_write(12'h80C, 32'hFFFF_FFFF, OKAY);
    reg_write(12'hC04, 32'h7FFF_0000, OKAY);
    reg_write(12'hFFC, 32'hFFFF_FFFF, OKAY);
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0307, "STATUS after writes to unmapped addresses");
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after writes to unmapped addresses");
    reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after writes to unmapped addresses");
    reg_expect(DMRS_ID_ADDR, 32'h0000_6B1D, 32'hFFFF_FFFF, "DMRS_ID after writes to unmapped addresses");

    // twiddle window reads zero and refuses writes while the IFFT runs free
    reg_expect(TWIDDLE_ADDR, 32'h0, 32'hFFFF_FFFF, "TWIDDLE word 0 reads zero");
    reg_expect(TWIDDLE_ADDR + 12'h3FC, 32'h0, 32'hFFFF_FFFF, "TWIDDLE word 255 reads zero");
    reg_write(TWIDDLE_ADDR + 12'h010, 32'h8000_8000, SLVERR);

    // PUSH_REFUSED stays through a W1C write with a strobe clear
    reg_write(FLAGS_ADDR, 32'h0000_001F, SLVERR, 4'b1110);
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after a W1C write with a strobe clear");
    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);

    // W1C with no flag set
    reg_write(FLAGS_ADDR, 32'hFFFF_FFFF);
    reg_expect(FLAGS_ADDR, 32'h0, 32'hFFFF_FFFF, "FLAGS after writing ones");

    // a read and a write of one register taken together return the old value
    same_cycle_seen = 1'b0;
    for (int trial = 0; trial < 4; trial++) begin
      reg_read(DMRS_AMP_ADDR, old_value);
      write_ticket = post_write(DMRS_AMP_ADDR, 32'(16'h1111 * (trial + 1)) & 32'h7FFF, 4'hF);
      read_ticket = post_read(DMRS_AMP_ADDR);
      wait_write(write_ticket);
      wait_read(read_ticket);
      check_response(write_ticket, OKAY);
      data = r_data[read_ticket % QUEUE];
      if (r_edge[read_ticket % QUEUE] <= w_edge[write_ticket % QUEUE]) begin
        if (r_edge[read_ticket % QUEUE] == w_edge[write_ticket % QUEUE])
          same_cycle_seen = 1'b1;
        if (data != old_value)
          bench_error($sformatf("a read taken %s the write of DMRS_AMP returns 0x%08h, expected the old 0x%08h",
                                (r_edge[read_ticket % QUEUE] == w_edge[write_ticket % QUEUE]) ? "with" : "before",
                                data, old_value));
      end else if (data != (32'(16'h1111 * (trial + 1)) & 32'h7FFF))
        bench_error($sformatf("a read taken after the write of DMRS_AMP returns 0x%08h", data));
    end
    if (!same_cycle_seen)
      $display("%s: note: the read and the write of DMRS_AMP were never taken in one clk_cfg cycle", test_name);
    reg_write(DMRS_AMP_ADDR, 32'h0);
  endtask

  // Window writes while the first candidate of grant g is transformed.
  task automatic window_during_transform(input int g);
    logic [31:0] work_before;
    logic [31:0] work_after;
    logic [31:0] status;
    int ticket;
    int index;

    // mapping one 2,048-point symbol takes about 1,024 busy cycles
    begin_wait("the first transform to be under way", 100000.0);
    do begin
      wait_core_edges(16);
      reg_read(WORK_CYCLES_ADDR, work_before);
    end while (work_before < 32'd1536);
    end_wait();
    for (int k = 0; k < 8; k++) begin
      index = $urandom_range(255, 0);
      reg_write(TWIDDLE_ADDR + 12'(4 * index), ~twiddle_mem[index][31:0], SLVERR);
    end
    reg_read(WORK_CYCLES_ADDR, work_after);
    if (work_after == work_before)
      bench_error("the twiddle window writes did not overlap a transform");

    // The hold stops no transform already running, so the window stays shut
    // until STATUS.IFFT_STOPPED. A correct twiddle is written here because
    // the write may land either side of that point.
    reg_write(CTRL_ADDR, 32'h1);
    index = 37;
    ticket = post_write(TWIDDLE_ADDR + 12'(4 * index), twiddle_mem[index][31:0], 4'hF);
    wait_write(ticket);
    reg_read(STATUS_ADDR, status);
    check_response(ticket, status[0] ? ANY_RESPONSE : SLVERR);
    poll(STATUS_ADDR, 32'h1, 32'h1, 50000.0, "STATUS.IFFT_STOPPED with the hold set");
    reg_write(TWIDDLE_ADDR + 12'(4 * index), twiddle_mem[index][31:0], OKAY);
    reg_write(CTRL_ADDR, 32'h0);
    reg_write(TWIDDLE_ADDR + 12'(4 * index), ~twiddle_mem[index][31:0], SLVERR);
  endtask

  task automatic mode_abort_in_traffic(input int g);
    $display("%s: mode_eco changes at %0.3f ns, %0d samples of grant %0d presented",
             test_name, $realtime, dfe_seen[g], g);
    dfe_abort(8);
    replace_end(g, ABORTED);
    ends_expected--;
    aborted[g] = 1'b1;
    flags_expected[FLAG_ABORT_MODE] = 1'b1;
    switch_with_hold_offer(32'h0000_4B4B);
    wait_grant_phase(g, G_DONE, "the ABORTED event after the mode change");

    // the abort is queued as the switch starts and waits out the window
    if (done_edge[g] <= hold_end_edge)
      bench_error($sformatf("grant %0d: the ABORTED event came at clk_core edge %0d, inside or before the switch window that closed at edge %0d",
                            g, done_edge[g], hold_end_edge));
    else
      $display("%s: grant %0d: ABORTED %0d clk_core cycles after the switch window closed", test_name, g,
               done_edge[g] - hold_end_edge);
    reg_expect(STATUS_ADDR, 32'h0, 32'h2, "STATUS.TX_ACTIVE after the aborting switch");
    check_flag_cleared_by_w1c(FLAG_ABORT_MODE);
  endtask

  task automatic two_grants_refuse_push();
    reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT with two grants held");
    reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
    reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT after a refused push");
    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
  endtask

  // RESERVED SET-UP
  // Each reserved field alone, with the rest of grant g's set-up legal, is
  // refused, and so is SYMBOLS 0 with a reserved slot. The last refusal is
  // left in FLAGS for the pushes that follow it.
  localparam int RESERVED_SETUPS = 9;

  task automatic reserved_pushes_refused(input int g);
    logic [31:0] cfg [RESERVED_SETUPS];
    logic [31:0] cand [RESERVED_SETUPS];
    string       name [RESERVED_SETUPS];
    logic [31:0] work_before;
    logic [31:0] symbols_before;
    int          beats_before;

    for (int k = 0; k < RESERVED_SETUPS; k++) begin
      cfg[k] = g_cfg[g];
      cand[k] = g_cand_sym[g];
    end
    cand[0] = (g_cand_sym[g] & ~32'h00F) | 32'h00E;
    cand[1] = (g_cand_sym[g] & ~32'h0F0) | 32'h0E0;
    cand[2] = (g_cand_sym[g] & ~32'hF00) | 32'hE00;
    cand[3] = g_cand_sym[g] | 32'h0F0;
    cfg[4] = (g_cfg[g] & ~32'h001F_0000) | (32'd20 << 16);
    cfg[5] = (g_cfg[g] & ~32'h001F_0000) | (32'd31 << 16);
    cfg[6] = g_cfg[g] & ~32'h0000_F000;
    cfg[7] = g_cfg[g] | 32'h0000_F000;
    cfg[8] = (g_cfg[g] & ~32'h001F_F000) | (32'd25 << 16);
    name[0] = "candidate 0 at symbol 14";
    name[1] = "candidate 1 at symbol 14";
    name[2] = "candidate 2 at symbol 14";
    name[3] = "candidate 1 at symbol 15";
    name[4] = "slot 20";
    name[5] = "slot 31";
    name[6] = "SYMBOLS 0";
    name[7] = "SYMBOLS 15";
    name[8] = "SYMBOLS 0 and slot 25";

    write_setup(g);
    reg_read(WORK_CYCLES_ADDR, work_before);
    reg_read(SYMBOL_COUNT_ADDR, symbols_before);
    beats_before = pusch_next;
    for (int k = 0; k < RESERVED_SETUPS; k++) begin
      reg_write(GRANT_CFG_ADDR, cfg[k]);
      reg_write(CAND_SYM_ADDR, cand[k]);
      reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
      flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
      reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0304, {"STATUS.GRANT_COUNT after a push with ", name[k]});
      reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, {"FLAGS after a push with ", name[k]});
      if (k < RESERVED_SETUPS - 1)
        check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
    end

    // An accepted push would have started mapping and taking beats by now.
    wait_core_edges(2048);
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0304, "STATUS.GRANT_COUNT after the refused pushes");
    reg_expect(WORK_CYCLES_ADDR, work_before, 32'hFFFF_FFFF, "WORK_CYCLES after the refused pushes");
    reg_expect(SYMBOL_COUNT_ADDR, symbols_before, 32'hFFFF_FFFF, "SYMBOL_COUNT after the refused pushes");
    if (pusch_next != beats_before)
      bench_error($sformatf("%0d PUSCH beats taken after the refused pushes", pusch_next - beats_before));
    $display("%s: %0d pushes with a reserved set-up refused", test_name, RESERVED_SETUPS);
  endtask

  // SET-UP WRITE THEN PUSH
  // Four writes are posted together with bready held high, so each is taken
  // in the first cycle that the port allows after the response before it:
  // GRANT_CFG with SYMBOLS 0, a push that is refused, GRANT_CFG with grant
  // g's value and a push that is accepted.
  localparam int WRITE_SPACING = 3;     // clk_cfg edges from one write taken to the next

  task automatic refused_then_legal_push(input int g);
    int     ticket [4];
    longint total;
    lbt_mask_value = g_mask[g];
    write_setup(g);
    read_symbols(total);
    symbol_base[g] = total;

    axi_random_ready = 1'b0;
    ticket[0] = post_write(GRANT_CFG_ADDR, g_cfg[g] & ~32'h0000_F000, 4'hF);
    ticket[1] = post_write(GRANT_PUSH_ADDR, 32'h1, 4'hF);
    ticket[2] = post_write(GRANT_CFG_ADDR, g_cfg[g], 4'hF);
    ticket[3] = post_write(GRANT_PUSH_ADDR, 32'h1, 4'hF);
    wait_write(ticket[3]);
    axi_random_ready = 1'b1;
    grant_phase[g] = G_PUSHED;
    $display("%s: grant %0d pushed at %0.3f ns, after a refused push with SYMBOLS 0", test_name, g, $realtime);

    check_response(ticket[0], OKAY);
    check_response(ticket[1], SLVERR);
    check_response(ticket[2], OKAY);
    check_response(ticket[3], OKAY);
    for (int k = 1; k < 4; k++)
      if (w_edge[ticket[k] % QUEUE] - w_edge[ticket[k - 1] % QUEUE] != WRITE_SPACING)
        bench_error($sformatf("write %0d of the push sequence was taken %0d clk_cfg edges after the one before, expected %0d",
                              k, w_edge[ticket[k] % QUEUE] - w_edge[ticket[k - 1] % QUEUE], WRITE_SPACING));

    // the legal push leaves the flag set
    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
    poll(STATUS_ADDR, 32'h0000_0300, 32'h0000_0100, 5000.0, "STATUS.GRANT_COUNT after the legal push");
    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
  endtask

  // Grant g has just been pushed behind the one in transmission, so a push
  // with SYMBOLS 0 has two causes of refusal. It gets one SLVERR and sets
  // the one flag.
  task automatic symbols_zero_with_two_grants(input int g);
    reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT with two grants held");
    reg_write(GRANT_CFG_ADDR, g_cfg[g] & ~32'h0000_F000);
    reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
    reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT after a push with SYMBOLS 0 and two grants held");
    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
    reg_write(GRANT_CFG_ADDR, g_cfg[g]);
  endtask

  // RUN DISPATCH
  task automatic run_test();
    bit overlap;
    bit measure;
    bit abort_mode;
    bit dfe_hit;
    int hit_grant;
    string figure;

    if (test_name == "axi")
      register_reset_values();
    load_twiddles();
    if (test_name == "axi")
      register_access_checks();
    if (test_name == "axi")
      twiddle_across_core_reset();

    measure = (test_name == "workload" || test_name == "eco");
    figure = (test_name == "eco") ? "eco_symbol_cycles" : "symbol_cycles";
    overlap = (test_name == "backtoback");
    pusch_gaps = !measure;
    abort_mode = $test$plusargs("abort_mode");
    dfe_late_allowed = test_mode;
    hit_grant = (test_name == "testmode") ? 1 : 0;
    dfe_hit = (test_name == "reset_dfe" || test_name == "testmode");

    // the axi run pushes its second grant while the first is sent, to hold two
    for (int g = 0; g < grant_total; g++) begin
      if (!g_early_push[g])
        wait_before_push(g, overlap || test_name == "axi");
      if (g > 0 && aborted[g - 1] && (dfe_hit || g_interruption[g - 1] >= ABORT_DFE_RESET))
        stream_after_abort(g - 1);
      if (measure && g == 0)
        clear_work_cycles();
      if (test_name == "axi" && g == 0) begin
        reserved_pushes_refused(g);
        refused_then_legal_push(g);
      end else if (test_name == "reset_core" && g == 1)
        grant_across_core_resets(g);
      else if (!g_early_push[g])
        push_grant(g);
      if (test_name == "axi" && g == 1)
        symbols_zero_with_two_grants(g);

      if (overlap && g > 0 && grant_phase[g - 1] < G_DONE && !g_early_push[g]) begin
        two_grants_refuse_push();
        candidates_during_drain(g);
      end
      if ((g_mode[g] == MODE_ECO) != mode_eco) begin
        if (g > 0)
          wait_grant_phase(g - 1, G_DONE, "the end of its transmission before the switch");
        switch_with_traffic(g);
      end
      if (test_name == "axi" && g == 0)
        window_during_transform(g);

      if (g + 1 < grant_total && g_early_push[g + 1])
        push_before_decision(g + 1);
      run_decisions(g);
      interrupt_after_decision(g);

      if (measure && g == 0)
        measure_symbol_cycles(g, figure);
      if (g_stall[g] > 0 && grant_result[g] <= 2)
        stall_until_late(g);
      if (g == hit_grant && grant_result[g] <= 2) begin
        if (test_name == "reset_core" || test_name == "reset_axi" || dfe_hit) begin
          begin_wait($sformatf("grant %0d to be in mid-transmission", g), 2000000.0);
          while (!(dfe_seen[g] >= g_samples[g] / 3))
            @(clock_tick);
          end_wait();
        end
        if (test_name == "reset_core")
          core_reset_in_traffic(g);
        if (test_name == "reset_axi")
          axi_reset_in_traffic(g);
        if (dfe_hit)
          dfe_reset_in_traffic(g);
        if (abort_mode) begin
          begin_wait($sformatf("grant %0d to be in mid-transmission", g), 2000000.0);
          while (!(dfe_seen[g] >= g_samples[g] / 3))
            @(clock_tick);
          end_wait();
          mode_abort_in_traffic(g);
        end
      end
    end

    for (int g = 0; g < grant_total; g++)
      if (grant_result[g] <= 2)
        wait_grant_phase(g, G_DONE, "the end of its transmission");
    for (int g = 0; g < grant_total; g++)
      if (grant_result[g] <= 2) begin
        $display("%s: grant %0d: candidate %0d, extension %0d, %0d of %0d samples, %0d symbols", test_name, g,
                 grant_result[g], g_extension[g], dfe_seen[g], g_samples[g], dfe_symbols[g]);
        if (!aborted[g] && dfe_symbols[g] != symbol_count_of(g))
          bench_error($sformatf("grant %0d: %0d symbols presented, SYMBOLS is %0d", g, dfe_symbols[g], symbol_count_of(g)));

        // a whole slot from symbol 0 carries 30,720 samples, or 15,360 at 1,024 points
        if (start_symbol(g, grant_result[g]) == 0 && symbol_count_of(g) == 14 && !aborted[g]
            && dfe_seen[g] - g_extension[g] != 15 * fft_size(g))
          bench_error($sformatf("grant %0d: a slot from symbol 0 carried %0d samples after the extension, expected %0d",
                                g, dfe_seen[g] - g_extension[g], 15 * fft_size(g)));
      end
  endtask
