  // REGISTER MAP
  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CTRL_ADDR         = 12'h004;
  localparam logic [11:0] STATUS_ADDR       = 12'h008;
  localparam logic [11:0] FLAGS_ADDR        = 12'h00C;
  localparam logic [11:0] GRANT_CFG_ADDR    = 12'h010;
  localparam logic [11:0] CAND_SYM_ADDR     = 12'h014;
  localparam logic [11:0] DMRS_CFG_ADDR     = 12'h018;
  localparam logic [11:0] DMRS_ID_ADDR      = 12'h01C;
  localparam logic [11:0] DMRS_AMP_ADDR     = 12'h020;
  localparam logic [11:0] SCALE_ADDR        = 12'h024;
  localparam logic [11:0] GRANT_PUSH_ADDR   = 12'h028;
  localparam logic [11:0] DECISIONS_ADDR    = 12'h030;
  localparam logic [11:0] OUTCOMES_ADDR     = 12'h034;
  localparam logic [11:0] WORK_CYCLES_ADDR  = 12'h038;
  localparam logic [11:0] SYMBOL_COUNT_ADDR = 12'h03C;
  localparam logic [11:0] TWIDDLE_ADDR      = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4E55_5458;

  localparam int FLAG_ABORT_MODE = 0;
  localparam int FLAG_ABORT_CORE_RESET = 1;
  localparam int FLAG_ABORT_DFE_RESET = 2;
  localparam int FLAG_UNDERFLOW = 3;
  localparam int FLAG_PUSH_REFUSED = 4;

  // SEQUENCE STATE
  string  waiting_for;
  real    wait_deadline;
  longint symbols_total;
  logic [7:0] symbols_last;
  longint symbol_base [MAX_GRANTS];
  int     grant_result [MAX_GRANTS];     // -1 undecided, 0 to 2 started, 3 returned
  bit     ruled_out [MAX_GRANTS][3];
  bit     aborted [MAX_GRANTS];
  int     taken_expected;
  int     ignored_expected;
  int     returns_expected;
  int     ends_expected;
  logic [4:0] flags_expected;

  initial begin
    wait_deadline = 0.0;
    waiting_for = "";
    forever begin
      #1000;
      if (wait_deadline > 0.0 && $realtime > wait_deadline)
        bench_fatal({"timed out waiting for ", waiting_for});
    end
  end

  task automatic begin_wait(input string what, input real timeout_ns);
    waiting_for = what;
    wait_deadline = $realtime + timeout_ns;
  endtask

  task automatic end_wait();
    wait_deadline = 0.0;
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count)
      @(core_tick);
  endtask

  // AXI TRANSFERS
  function automatic int post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int ticket;
    ticket = w_posted;
    w_addr[ticket % QUEUE] = addr;
    w_data[ticket % QUEUE] = data;
    w_strb[ticket % QUEUE] = strb;
    w_posted++;
    return ticket;
  endfunction

  function automatic int post_read(input logic [11:0] addr);
    int ticket;
    ticket = r_posted;
    r_addr[ticket % QUEUE] = addr;
    r_posted++;
    return ticket;
  endfunction

  task automatic wait_write(input int ticket);
    if (w_done > ticket)
      return;
    begin_wait($sformatf("the response to a write of 0x%03h", w_addr[ticket % QUEUE]), 20000.0);
    while (!(w_done > ticket))
      @(clock_tick);
    end_wait();
  endtask

  task automatic wait_read(input int ticket);
    if (r_done > ticket)
      return;
    begin_wait($sformatf("the data of a read of 0x%03h", r_addr[ticket % QUEUE]), 20000.0);
    while (!(r_done > ticket))
      @(clock_tick);
    end_wait();
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  task automatic check_response(input int ticket, input int expected);
    int response;
    response = w_resp[ticket % QUEUE];
    if (expected != ANY_RESPONSE && response != expected)
      bench_error($sformatf("write of 0x%08h to 0x%03h (wstrb %b): %s, expected %s",
                            w_data[ticket % QUEUE], w_addr[ticket % QUEUE], w_strb[ticket % QUEUE],
                            response_name(response), response_name(expected)));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input int expected = OKAY, input logic [3:0] strb = 4'hF);
    int ticket;
    ticket = post_write(addr, data, strb);
    wait_write(ticket);
    check_response(ticket, expected);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int ticket;
    ticket = post_read(addr);
    wait_read(ticket);
    data = r_data[ticket % QUEUE];
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      bench_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            what, addr, data, expected, mask));
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input real timeout_ns, input string what);
    logic [31:0] data;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(addr, data);
      if ((data & mask) == value)
        return;
      if ($realtime > deadline)
        bench_fatal($sformatf("timed out waiting for %s (0x%03h reads 0x%08h)", what, addr, data));
      wait_core_edges(32);
    end
  endtask

  // SYMBOL PROGRESS
  task automatic read_symbols(output longint total);
    logic [31:0] data;
    reg_read(SYMBOL_COUNT_ADDR, data);
    symbols_total += 8'(data[7:0] - symbols_last);
    symbols_last = data[7:0];
    total = symbols_total;
  endtask

  // A symbol lasts 35.7 us on the DFE port, so a long transmission unloads
  // its last live symbols long after it starts.
  task automatic wait_symbols(input longint target, input string what);
    longint total;
    real deadline;
    read_symbols(total);
    deadline = $realtime + 100000.0 + 50000.0 * (target - total);
    forever begin
      if (total >= target)
        return;
      if ($realtime > deadline)
        bench_fatal($sformatf("timed out waiting for %s (%0d of %0d symbols unloaded)", what, total, target));
      wait_core_edges(128);
      read_symbols(total);
    end
  endtask

  task automatic clear_work_cycles();
    reg_write(WORK_CYCLES_ADDR, 32'h0);
    symbols_last = 8'h00;
  endtask

  // START-UP
  task automatic start_up();
    int pin;
    test_mode = (g_mode[0] == MODE_SHIFT);
    mode_eco = (g_mode[0] == MODE_ECO);
    pin = test_mode ? SCAN : mode_eco ? SR : PLL;
    source = pin;

    // clk_scan reaches clk_core through the bypass, whatever rst_n does
    if (test_mode)
      core_state = RUNNING;
    #100;

    // clk_core starts on the pin that mode_eco selects
    rst_n = 1'b1;
    begin_wait("clk_core to start after rst_n is released", 5000.0);
    while (!(core_state == RUNNING && source == pin))
      @(clock_tick);
    wait_core_edges(64);
    while (!(core_state == RUNNING && source == pin))
      @(clock_tick);
    end_wait();
    core_judging = 1'b1;

    // the register and DFE resets end with clk_cfg and clk_dfe running
    s_axi_aresetn = 1'b1;
    dfe_rst_n = 1'b1;
    axi_judging = 1'b1;
    dfe_judging = 1'b1;
    wait_core_edges(16);
    pusch_enable = 1'b1;

    symbols_total = 0;
    symbols_last = 8'h00;
    taken_expected = 0;
    ignored_expected = 0;
    returns_expected = 0;
    ends_expected = 0;
    flags_expected = 5'h0;
    for (int g = 0; g < MAX_GRANTS; g++) begin
      grant_result[g] = -1;
      aborted[g] = 1'b0;
      for (int c = 0; c < 3; c++)
        ruled_out[g][c] = 1'b0;
    end
    reg_expect(STATUS_ADDR, {28'h0, mode_eco, 3'b000}, 32'h0000_0008, "STATUS.ECO_ACTIVE after reset");
  endtask

  // TWIDDLE TABLE
  task automatic load_twiddles();
    int first;
    int last;
    reg_write(CTRL_ADDR, 32'h1);
    poll(STATUS_ADDR, 32'h1, 32'h1, 50000.0, "STATUS.IFFT_STOPPED after CTRL.IFFT_HOLD is set");
    first = w_posted;
    for (int k = 0; k < 256; k++)
      last = post_write(TWIDDLE_ADDR + 12'(4 * k), twiddle_mem[k][31:0], 4'hF);
    wait_write(last);
    for (int ticket = first; ticket <= last; ticket++)
      check_response(ticket, OKAY);
    reg_write(CTRL_ADDR, 32'h0);
  endtask

  // DECISION RULE
  localparam int RULED_OUT = 4;
  localparam int IGNORED = 5;

  function automatic int judge_decision(input int g, input int d);
    int candidate;
    int n;
    int mask;
    int pass;
    int extension;
    if (grant_result[g] >= 0)
      return IGNORED;
    candidate = (g_dec_cand[g][d] == 3) ? 2 : g_dec_cand[g][d];
    n = fft_size(g);
    mask = g_mask[g] & ((n == 1024) ? 1 : 3);
    pass = g_dec_pass[g][d] & ((n == 1024) ? 1 : 3);
    extension = extension_of(g, candidate, g_dec_time[g][d]);
    if (!ruled_out[g][candidate] && (pass & mask) == mask && !g_dec_early[g][d]
        && extension >= 0 && extension <= n + cp_length(g, 1))
      return candidate;
    for (int c = 0; c <= candidate; c++)
      ruled_out[g][c] = 1'b1;
    return ruled_out[g][2] ? 3 : RULED_OUT;
  endfunction

  task automatic check_decisions(input string what);
    reg_expect(DECISIONS_ADDR, {16'(ignored_expected), 16'(taken_expected)}, 32'hFFFF_FFFF, what);
  endtask

  task automatic send_decision(input int g, input int d);
    int result;
    int candidate;
    int extension;
    longint sent;
    string verdict;

    result = judge_decision(g, d);
    if (result == IGNORED)
      ignored_expected++;
    else
      taken_expected++;
    candidate = (g_dec_cand[g][d] == 3) ? 2 : g_dec_cand[g][d];

    if (result <= 2) begin
      grant_result[g] = result;
      extension = extension_of(g, result, g_dec_time[g][d]);
      if (extension != g_extension[g])
        bench_fatal($sformatf("grant %0d: the decision gives an extension of %0d, the case file %0d",
                              g, extension, g_extension[g]));
      if (transmission_samples(g, result, extension) != g_samples[g])
        bench_fatal($sformatf("grant %0d: the transmission has %0d samples, the case file %0d",
                              g, transmission_samples(g, result, extension), g_samples[g]));
      dfe_start(g);
      expect_event(g, STARTED, result);
      expect_event(g, ENDED, result);
      ends_expected++;
    end else if (result == 3) begin
      grant_result[g] = 3;
      expect_event(g, RETURNED, 0);
      returns_expected++;
    end

    verdict = (result <= 2) ? "starts" : (result == 3) ? "returns the grant" : (result == RULED_OUT) ? "rules out" : "ignored";
    if (g_dec_early[g][d])
      verdict = {"early, ", verdict};
    $display("%s: grant %0d decision %0d: candidate %0d, pass %b, timer %0d: %s", test_name, g, d,
             candidate, g_dec_pass[g][d], g_dec_time[g][d], verdict);

    sent = lbt_sent;
    lbt_request_time = g_dec_time[g][d];
    lbt_request_pass = g_dec_pass[g][d];
    lbt_request_candidate = g_dec_cand[g][d];
    lbt_request = 1'b1;
    begin_wait("an LBT decision to be presented", 5000.0);
    while (!(lbt_sent > sent))
      @(clock_tick);
    end_wait();
    wait_core_edges(16);
    check_decisions($sformatf("DECISIONS after grant %0d decision %0d", g, d));
  endtask

  // GRANT FLOW
  task automatic write_setup(input int g);
    reg_write(GRANT_CFG_ADDR, g_cfg[g]);
    reg_write(CAND_SYM_ADDR, g_cand_sym[g]);
    reg_write(DMRS_CFG_ADDR, g_dmrs_cfg[g]);
    reg_write(DMRS_ID_ADDR, g_dmrs_id[g]);
    reg_write(DMRS_AMP_ADDR, g_dmrs_amp[g]);
    reg_write(SCALE_ADDR, g_scale[g]);
  endtask

  task automatic push_grant(input int g);
    longint total;
    lbt_mask_value = g_mask[g];
    write_setup(g);
    read_symbols(total);
    symbol_base[g] = total;
    reg_write(GRANT_PUSH_ADDR, 32'h1);
    grant_phase[g] = G_PUSHED;
    $display("%s: grant %0d pushed at %0.3f ns", test_name, g, $realtime);
  endtask

  task automatic wait_grant_phase(input int g, input int phase, input string what);
    if (grant_phase[g] >= phase)
      return;
    begin_wait($sformatf("grant %0d: %s", g, what), 2000000.0);
    while (!(grant_phase[g] >= phase))
      @(clock_tick);
    end_wait();
  endtask

  function automatic bit has_early(input int g);
    for (int d = 0; d < g_decisions[g]; d++)
      if (g_dec_early[g][d])
        return 1'b1;
    return 1'b0;
  endfunction

  // Symbols that grant g unloads, once it has started or been returned.
  function automatic int grant_symbols(input int g);
    return 3 + ((grant_result[g] >= 0 && grant_result[g] <= 2) ? g_live[g] : 0);
  endfunction

  task automatic wait_candidates(input int g);
    wait_symbols(symbol_base[g] + 3, $sformatf("the three candidates of grant %0d", g));
  endtask

  task automatic run_decisions(input int g);
    bit mask_moved;
    mask_moved = 1'b0;
    for (int d = 0; d < g_decisions[g]; d++) begin
      if (g_dec_early[g][d]) begin
        send_decision(g, d);
      end else if (grant_result[g] < 0) begin
        if (g > 0)
          wait_grant_phase(g - 1, G_DONE, "the end of the previous grant");
        wait_candidates(g);

        // Live symbols must still use the mask recorded with the candidate.
        if (!mask_moved) begin
          lbt_mask_value = ~g_mask[g];
          mask_moved = 1'b1;
        end
        send_decision(g, d);
      end else if (grant_result[g] <= 2) begin
        wait_grant_phase(g, G_STARTED, "the STARTED event");
        if (dfe_complete[g])
          bench_fatal($sformatf("grant %0d: its transmission ended before the second decision", g));
        send_decision(g, d);
      end else begin
        wait_grant_phase(g, G_DONE, "the RETURNED event");
        send_decision(g, d);
      end
    end

    if (grant_result[g] != g_outcome[g])
      bench_fatal($sformatf("grant %0d: the decision rule gives outcome %0d, the case file %0d",
                            g, grant_result[g], g_outcome[g]));
    if (grant_result[g] < 0)
      bench_fatal($sformatf("grant %0d: no decision started or returned it", g));
    wait_grant_phase(g, (grant_result[g] <= 2) ? G_STARTED : G_DONE, "its first grant event");
  endtask

  // Wait until grant p no longer needs the mapper, so grant g's beats follow its own.
  task automatic wait_before_push(input int g, input bit overlap);
    int p;
    if (g == 0)
      return;
    p = g - 1;
    wait_grant_phase(p, G_STARTED, "a decision");
    if (has_early(p) && grant_result[p] == 3)
      check_map_only(p);
    else if (!aborted[p])
      wait_symbols(symbol_base[p] + grant_symbols(p), $sformatf("the symbols of grant %0d", p));
    if (!overlap || has_early(g))
      wait_grant_phase(p, G_DONE, "the end of its transmission");
  endtask

  // Grant g, pushed while grant p drains its slot, has two candidates
  // computed meanwhile and the third behind that drain. A smaller symbol
  // there is complete once the drain is halfway through the larger one, so
  // then all three must be unloaded before p's last samples.
  task automatic candidates_during_drain(input int g);
    int p;
    int needed;
    longint total;
    p = g - 1;
    begin_wait($sformatf("the last samples of grant %0d", p), 2000000.0);
    while (!(dfe_seen[p] >= g_samples[p] - 128 || dfe_complete[p]))
      @(clock_tick);
    end_wait();
    read_symbols(total);
    needed = (fft_size(g) < fft_size(p)) ? 3 : 2;
    $display("%s: grant %0d (%0d points): %0d candidates unloaded with %0d samples of grant %0d (%0d points) to come",
             test_name, g, fft_size(g), total - symbol_base[g], g_samples[p] - dfe_seen[p], p, fft_size(p));
    if (dfe_complete[p] || total - symbol_base[g] < needed)
      bench_error($sformatf("grant %0d: %0d of its candidates were unloaded before grant %0d ended, expected at least %0d",
                            g, total - symbol_base[g], p, needed));
  endtask

  // Wait until WORK_CYCLES stops, with the IFFT free to run.
  task automatic wait_idle(input string what);
    logic [31:0] work_before;
    logic [31:0] work_after;
    real deadline;
    deadline = $realtime + 200000.0;
    reg_read(WORK_CYCLES_ADDR, work_before);
    forever begin
      wait_core_edges(256);
      reg_read(WORK_CYCLES_ADDR, work_after);
      if (work_after == work_before)
        return;
      if ($realtime > deadline)
        bench_fatal($sformatf("timed out waiting for %s", what));
      work_before = work_after;
    end
  endtask

  // A grant returned while its first candidate is mapped takes the REs of
  // the other two without transforming them, and frees every slot.
  task automatic check_map_only(input int g);
    longint total;
    wait_idle($sformatf("the map-only candidates of grant %0d", g));
    read_symbols(total);
    if (total - symbol_base[g] > 1)
      bench_error($sformatf("grant %0d: %0d symbols unloaded after its early return, expected at most one",
                            g, total - symbol_base[g]));
    // the skid buffer may already hold two beats of the next grant
    if (pusch_next < g_beat_base[g] + g_beats[g] || pusch_next > g_beat_base[g] + g_beats[g] + 2)
      bench_error($sformatf("grant %0d: %0d PUSCH beats taken after its early return, its candidates have %0d",
                            g, pusch_next - g_beat_base[g], g_beats[g]));
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0376, "STATUS after an early return (no grant, no slot ready)");
  endtask

  // FINAL CHECKS
  task automatic final_checks();
    begin_wait("the remaining grant events", 2000000.0);
    while (!(expect_code.size() == 0))
      @(clock_tick);
    end_wait();
    for (int g = 0; g < grant_total; g++)
      if (grant_result[g] >= 0 && grant_result[g] <= 2 && !aborted[g] && !dfe_complete[g])
        bench_error($sformatf("grant %0d: %0d of its %0d DFE samples were presented", g, dfe_seen[g], g_samples[g]));

    // quiet period: no event, no sample
    #2000;
    if (pusch_next != beat_total)
      bench_error($sformatf("%0d PUSCH beats were taken, pusch.hex has %0d", pusch_next, beat_total));
    check_decisions("DECISIONS at the end");
    reg_expect(OUTCOMES_ADDR, {16'(ends_expected), 16'(returns_expected)}, 32'hFFFF_FFFF, "OUTCOMES at the end");
    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, "FLAGS at the end");
    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0306, "STATUS at the end (TX_ACTIVE, GRANT_WAITING, GRANT_COUNT)");
    if (switches_done > 0)
      $display("%s: %0d clock switches, shortest clk_core low phase %0.3f ns", test_name, switches_done, min_low_phase);
    $display("%s: %0d grants, %0d PUSCH beats taken, %0d DFE samples checked, %0d grant events, %0d decisions",
             test_name, grant_total, pusch_taken, dfe_total_seen, events_seen, lbt_sent);
  endtask
