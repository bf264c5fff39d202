`timescale 1ns/1ps

`ifdef NETLIST_PROBE
`include "probe.vh"
`endif

module modeswitch_tb;

  `include "harness.vh"

  // CASE FILES
  // The bench's modeswitch case: one record of 32 words a grant, the PUSCH
  // beats in grant order and the DFE samples that the reference model gives.
  // Its first three grants are the switch's three one-symbol transmissions,
  // and the grants after them belong to the bench alone.
  localparam integer GRANTS      = 3;
  localparam integer MAX_RECORDS = 16;
  localparam integer MAX_BEATS   = 16384;
  localparam integer MAX_SAMPLES = 32768;

  reg [31:0] grant_mem [0:32*MAX_RECORDS-1];
  reg [63:0] pusch_mem [0:MAX_BEATS-1];
  reg [39:0] dfe_mem [0:MAX_SAMPLES-1];
  reg [31:0] twiddle_mem [0:255];

  integer beat_total;
  integer sample_total;
  integer grant_beats [0:GRANTS-1];
  integer grant_first_sample [0:GRANTS];
  string  case_dir;

  function [31:0] field;
    input integer grant;
    input integer word;
    begin
      field = grant_mem[32 * grant + word];
    end
  endfunction

  // The script fails a run whose log has a $readmemh warning, so a file
  // shorter or longer than its records does not pass.
  task load_case;
    integer g;
    integer records;
    integer file_beats;
    integer file_samples;
    integer words;
    integer handle;
    string  line;
    begin
      if (!$value$plusargs("case=%s", case_dir))
        case_dir = "tests/cases/modeswitch";

      // the range given to $readmemh must match the file
      words = 0;
      handle = $fopen({case_dir, "/grants.hex"}, "r");
      if (handle == 0)
        harness_fail({case_dir, "/grants.hex cannot be opened"});
      while ($fgets(line, handle) != 0)
        if (line.len() > 1 && line.substr(0, 1) != "//")
          words = words + 1;
      $fclose(handle);
      if (words > 32 * MAX_RECORDS)
        harness_fail({case_dir, "/grants.hex is larger than the testbench array"});
      $readmemh({case_dir, "/grants.hex"}, grant_mem, 0, words - 1);
      $readmemh("tests/cases/twiddle.hex", twiddle_mem);

      beat_total = 0;
      sample_total = 0;
      for (g = 0; g < GRANTS; g = g + 1) begin
        if (field(g, 7) != 1 || field(g, 20) > 2 || field(g, 25) != 0 || field(g, 0) === 32'bx)
          harness_fail($sformatf("grant %0d of %s is not a one-symbol grant with one passing decision", g, case_dir));
        grant_beats[g] = field(g, 21);
        grant_first_sample[g] = sample_total;
        beat_total = beat_total + field(g, 21);
        sample_total = sample_total + field(g, 22);
      end
      grant_first_sample[GRANTS] = sample_total;
      if (field(0, 24) != 0 || field(1, 24) != 1 || field(2, 24) != 0)
        harness_fail({case_dir, " is not FULL, ECO, FULL"});

      // every record counts for the length of the PUSCH and DFE files
      records = GRANTS;
      file_beats = beat_total;
      file_samples = sample_total;
      while (records < MAX_RECORDS && grant_mem[32 * records] !== 32'hFFFF_FFFF) begin
        file_beats = file_beats + field(records, 21);
        file_samples = file_samples + field(records, 22);
        records = records + 1;
      end
      if (records == MAX_RECORDS)
        harness_fail({case_dir, "/grants.hex has no end record within the testbench array"});
      if (file_beats > MAX_BEATS || file_samples > MAX_SAMPLES)
        harness_fail({case_dir, " is larger than the testbench arrays"});

      $readmemh({case_dir, "/pusch.hex"}, pusch_mem, 0, file_beats - 1);
      $readmemh({case_dir, "/dfe.hex"}, dfe_mem, 0, file_samples - 1);
      $display("case %s: %0d beats, %0d samples", case_dir, beat_total, sample_total);
    end
  endtask

  // CLK_CORE PHASES
  // Measured at the output of the clock switch and test bypass, over the
  // whole run.
  real    rise_time;
  real    fall_time;
  real    min_high;
  real    min_low;
  real    min_high_at;
  real    min_low_at;
  integer phases;

  initial begin
    rise_time = -1.0;
    fall_time = -1.0;
    min_high  = 1.0e9;
    min_low   = 1.0e9;
    phases    = 0;
  end

  always @(`CORE_CLOCK) begin
    if (`CORE_CLOCK === 1'b1) begin
      if (fall_time >= 0.0 && $realtime - fall_time < min_low) begin
        min_low    = $realtime - fall_time;
        min_low_at = $realtime;
      end
      if (fall_time >= 0.0)
        phases = phases + 1;
      rise_time = $realtime;
    end else if (`CORE_CLOCK === 1'b0) begin
      if (rise_time >= 0.0 && $realtime - rise_time < min_high) begin
        min_high    = $realtime - rise_time;
        min_high_at = $realtime;
      end
      if (rise_time >= 0.0)
        phases = phases + 1;
      fall_time = $realtime;
    end else if (rst_n === 1'b1) begin
      run_fail("clk_core is unknown");
    end
  end

  // The same at the clock pins of the registers, which in a run of the
  // netlist's clock unit are behind the clock tree. Reported only.
  real leaf_rise;
  real leaf_fall;
  real leaf_min_high;
  real leaf_min_low;

  initial begin
    leaf_rise     = -1.0;
    leaf_fall     = -1.0;
    leaf_min_high = 1.0e9;
    leaf_min_low  = 1.0e9;
  end

  always @(dut.clk_core) begin
    if (dut.clk_core === 1'b1) begin
      if (leaf_fall >= 0.0 && $realtime - leaf_fall < leaf_min_low)
        leaf_min_low = $realtime - leaf_fall;
      leaf_rise = $realtime;
    end else if (dut.clk_core === 1'b0) begin
      if (leaf_rise >= 0.0 && $realtime - leaf_rise < leaf_min_high)
        leaf_min_high = $realtime - leaf_rise;
      leaf_fall = $realtime;
    end
  end

  // PUSCH BEATS
  integer beat_next;
  integer beats_open;
  reg     beat_taken;

  initial begin
    beat_next  = 0;
    beats_open = 0;
    beat_taken = 1'b0;
  end

  always @(posedge `CORE_CLOCK)
    beat_taken = (pusch_valid === 1'b1) && (pusch_ready === 1'b1);

  always @(negedge `CORE_CLOCK) begin
    if (beat_taken)
      beat_next = beat_next + 1;
    beat_taken  = 1'b0;
    pusch_valid = beat_next < beats_open;
    pusch_data  = pusch_mem[beat_next];
  end

  // GRANT EVENTS
  integer started;
  integer ended;

  initial begin
    started = 0;
    ended   = 0;
  end

  always @(posedge `CORE_CLOCK) begin
    if (cfg_phase_last && grant_valid === 1'b1) begin
      case (grant_event)
        2'd0: started = started + 1;
        2'd2: ended = ended + 1;
        default: run_fail($sformatf("grant event %0d after %0d starts", grant_event, started));
      endcase
    end
  end

  // DFE SAMPLES
  // Each sample is compared with the model's in order, so a lost or repeated
  // sample shows as a mismatch or a wrong count. Inside a transmission the
  // samples must come every second clk_dfe cycle for a 2,048-point grant and
  // every fourth for a 1,024-point grant.
  integer    sample_next;
  integer    mismatches;
  integer    gaps;
  integer    dfe_cycle;
  integer    last_cycle;
  integer    grant_of_sample;
  reg [36:0] seen;
  reg [36:0] expected;
  reg        last_was_end;

  initial begin
    sample_next  = 0;
    mismatches   = 0;
    gaps         = 0;
    dfe_cycle    = 0;
    last_cycle   = 0;
    last_was_end = 1'b1;
  end

  always @(posedge clk_dfe) begin
    dfe_cycle = dfe_cycle + 1;
    if (dfe_rst_n === 1'b1 && dfe_valid !== 1'b0) begin
      if (dfe_valid !== 1'b1)
        run_fail("dfe_valid is unknown");
      seen = {dfe_first, dfe_symbol, dfe_q, dfe_i};
      if (sample_next >= sample_total) begin
        $display("FAIL: sample %0d is one more than the case's %0d", sample_next, sample_total);
        mismatches = mismatches + 1;
      end else begin
        grant_of_sample = 0;
        while (sample_next >= grant_first_sample[grant_of_sample + 1])
          grant_of_sample = grant_of_sample + 1;
        expected = dfe_mem[sample_next][36:0];
        if (seen !== expected) begin
          mismatches = mismatches + 1;
          if (mismatches <= 5)
            $display("FAIL: grant %0d sample %0d: %h, expected %h%s", grant_of_sample,
                     sample_next - grant_first_sample[grant_of_sample], seen, expected,
                     (seen === dfe_mem[sample_next + 1][36:0]) ? " (a sample lost)" :
                     (sample_next > 0 && seen === dfe_mem[sample_next - 1][36:0]) ? " (a sample repeated)" : "");
        end
        if (!last_was_end && dfe_cycle - last_cycle != (field(grant_of_sample, 24) ? 4 : 2)) begin
          gaps = gaps + 1;
          if (gaps <= 5)
            $display("FAIL: grant %0d sample %0d comes %0d clk_dfe cycles after the one before", grant_of_sample,
                     sample_next - grant_first_sample[grant_of_sample], dfe_cycle - last_cycle);
        end
        last_was_end = dfe_mem[sample_next][37];
      end
      last_cycle  = dfe_cycle;
      sample_next = sample_next + 1;
    end
  end

  // REGISTER SEQUENCES
  reg [31:0] status;
  reg [31:0] value;
  real       switch_start [0:GRANTS-1];
  real       switch_end [0:GRANTS-1];

  task load_twiddles;
    integer k;
    begin
      reg_write(CTRL_ADDR, 32'd1);
      poll_status(32'h1, 32'h1, "STATUS.IFFT_STOPPED");
      for (k = 0; k < 256; k = k + 1)
        reg_write(TWIDDLE_ADDR + 4 * k, twiddle_mem[k]);
      reg_write(CTRL_ADDR, 32'd0);
    end
  endtask

  task poll_status;
    input [31:0] mask;
    input [31:0] wanted;
    input string what;
    real deadline;
    begin
      deadline = $realtime + 200000.0;
      axi_read(STATUS_ADDR, status);
      while ((status & mask) !== wanted) begin
        if ($realtime > deadline)
          run_fail($sformatf("timed out waiting for %s, STATUS 0x%08h", what, status));
        repeat (16)
          @(posedge `CORE_CLOCK);
        axi_read(STATUS_ADDR, status);
      end
    end
  endtask

  task push_grant;
    input integer g;
    begin
      lbt_mask = field(g, 6);
      reg_write(GRANT_CFG_ADDR, field(g, 0));
      reg_write(CAND_SYM_ADDR, field(g, 1));
      reg_write(DMRS_CFG_ADDR, field(g, 2));
      reg_write(DMRS_ID_ADDR, field(g, 3));
      reg_write(DMRS_AMP_ADDR, field(g, 4));
      reg_write(SCALE_ADDR, field(g, 5));
      reg_write(GRANT_PUSH_ADDR, 32'd1);
      beats_open = beats_open + grant_beats[g];
      $display("grant %0d pushed at %0.3f ns, for mode_eco %0d", g, $realtime, field(g, 24));
    end
  endtask

  // The third candidate may wait for the slot that the transmission before
  // drains, which takes one symbol.
  task wait_candidates;
    input integer g;
    real deadline;
    begin
      deadline = $realtime + 150000.0;
      axi_read(SYMBOL_COUNT_ADDR, value);
      while (value[7:0] < 3 * (g + 1)) begin
        if ($realtime > deadline)
          run_fail($sformatf("grant %0d: %0d of %0d symbols unloaded, %0d of %0d beats taken", g, value[7:0],
                             3 * (g + 1), beat_next, beats_open));
        repeat (64)
          @(posedge `CORE_CLOCK);
        axi_read(SYMBOL_COUNT_ADDR, value);
      end
      poll_status(32'h0000_0004, 32'h0000_0004, "STATUS.GRANT_WAITING");
    end
  endtask

  task send_decision;
    input integer g;
    begin
      @(negedge `CORE_CLOCK);
      lbt_slot_sample = field(g, 8);
      @(negedge `CORE_CLOCK);
      lbt_candidate = field(g, 10);
      lbt_pass      = field(g, 9);
      lbt_valid     = 1'b1;
      @(negedge `CORE_CLOCK);
      lbt_valid = 1'b0;
      $display("grant %0d decision at %0.3f ns: candidate %0d, timer %0d", g, $realtime, field(g, 10), field(g, 8));
    end
  endtask

  // kind 0 waits for STARTED events, 1 for ENDED events
  task wait_events;
    input integer kind;
    input integer target;
    real deadline;
    begin
      deadline = $realtime + 200000.0;
      while ((kind == 0 ? started : ended) < target) begin
        if ($realtime > deadline)
          run_fail($sformatf("timed out waiting for the %s event of grant %0d", kind == 0 ? "STARTED" : "ENDED", target - 1));
        @(posedge clk_dfe);
      end
    end
  endtask

  task switch_mode;
    input integer g;
    begin
      switch_start[g] = $realtime;
      mode_eco = field(g, 24);
      poll_status(32'h0000_0008, {28'd0, mode_eco, 3'd0}, "STATUS.ECO_ACTIVE after the switch");
      switch_end[g] = $realtime;
      $display("mode_eco %b from %0.3f ns, switch done by %0.3f ns", mode_eco, switch_start[g], switch_end[g]);
    end
  endtask

  // RESULTS
  // Printed on every exit, so that a run that stops early still reports the
  // phases and samples it saw.
  task report;
    begin
      $display("MEASURED phases %0d", phases);
      $display("MEASURED min_high_ps %0d at %0.3f ns", $rtoi(min_high * 1000.0 + 0.5), min_high_at);
      $display("MEASURED min_low_ps %0d at %0.3f ns", $rtoi(min_low * 1000.0 + 0.5), min_low_at);
      $display("MEASURED register_clock_ps %0d high %0d low", $rtoi(leaf_min_high * 1000.0 + 0.5),
               $rtoi(leaf_min_low * 1000.0 + 0.5));
      $display("MEASURED samples %0d of %0d", sample_next, sample_total);
      $display("MEASURED mismatches %0d", mismatches);
      $display("MEASURED gaps %0d", gaps);
    end
  endtask

  task run_fail;
    input string text;
    begin
      report;
      harness_fail(text);
    end
  endtask

  // DELAYS
  // A netlist run may annotate the cells' delays from an SDF file.
  string sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
  end

  // WATCHDOG
  integer watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 500;
    #(watchdog_us * 1000.0);
    run_fail($sformatf("watchdog: the run did not finish within %0d us", watchdog_us));
  end

  // RUN
  // In the overlapped order grant g + 1 is pushed as soon as grant g starts,
  // so its candidates are computed on grant g's clock and the last one goes
  // behind grant g's draining slot. In turn, it is pushed once grant g has
  // ended, so the switch meets the mapping of its first candidate. Either
  // way the mode changes between the two transmissions.
  integer g;
  reg     overlap;

  initial begin
    overlap = !$test$plusargs("in_turn");
    load_case;
    idle_inputs;
    start_up(field(0, 24));
    load_twiddles;
    push_grant(0);

    for (g = 0; g < GRANTS; g = g + 1) begin
      wait_candidates(g);
      send_decision(g);
      wait_events(0, g + 1);
      if (overlap && g + 1 < GRANTS)
        push_grant(g + 1);
      wait_events(1, g + 1);
      $display("grant %0d ended at %0.3f ns, %0d samples so far", g, $realtime, sample_next);
      if (g + 1 < GRANTS && field(g + 1, 24) != field(g, 24))
        switch_mode(g + 1);
      if (!overlap && g + 1 < GRANTS)
        push_grant(g + 1);
    end

    repeat (200)
      @(posedge clk_dfe);
    axi_read(FLAGS_ADDR, value);
    if (value[3:0] !== 4'd0)
      run_fail($sformatf("FLAGS 0x%08h at the end", value));
    if (beat_next != beat_total)
      run_fail($sformatf("%0d PUSCH beats taken, the case has %0d", beat_next, beat_total));

    report;
    $display("DONE");
    $finish;
  end

endmodule
