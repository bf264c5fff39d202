=============
Design review
=============

The plan was reviewed against the requirements before design work, in
three independent passes: ordinary operation, limits and mode changes, and
budgets. A second reading of the plan and the requirements added DR-14 to
DR-19, the comparison of the documents with the built RTL added DR-20, the
mode switch check found DR-21, and cases worked at the PUSCH and AXI ports of
release 1.5 found DR-22 to DR-24. Each finding below was worked as a concrete case. The plan and the
specification were fixed for every finding, and each has the test or run
that shows it. The outcome column gives the latest result and the commit of the bench
run (``signoff run --only lock,design,bench``) that gave it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Outcome
   * - DR-1
     - With a 144-sample CP on every symbol a slot carries 30,688 samples,
       not 30,720, and every later symbol lands 32 samples early.
     - serious
     - CP by symbol number: 176/144 in FULL, 88/72 in ECO.
     - bench run ``cp``: samples per slot in both sizes from symbol 0
     - passes, bench at 12f122d
   * - DR-2
     - Candidates are mapped before the LBT outcome is known, so a stored
       symbol can carry energy in a subband that then fails.
     - serious
     - The mapper applies the subband mask in force at mapping, the slot
       records it, and a candidate passes only if the pass bits cover it.
     - bench run ``lbt``: partial subband pass
     - passes, bench at 12f122d
   * - DR-3
     - The FFT size followed mode_eco, so nothing could be computed ahead
       for the next mode, and a switch with samples in the FIFO lost them.
     - serious
     - Size and DFE rate latched per grant; the rate travels with each
       FIFO entry; the end is reported when the DFE port sends the last
       sample.
     - bench run ``modeswitch``; mode switch script
     - passes, bench at 12f122d
   * - DR-4
     - A decision while a slot is still being written, or a second
       decision during a transmission, reads a stale slot.
     - serious
     - Ready bit per slot in the address step; later decisions are
       counted and ignored.
     - bench run ``lbt``: early decision, second decision
     - passes, bench at 12f122d
   * - DR-5
     - The block and a neighbour resolve mode_eco one edge apart, so a
       PUSCH beat or AXI transfer is taken on one side only.
     - serious
     - Ready outputs held low through the switch, released four cycles
       after the new source runs; cfg_phase gives clk_cfg's phase.
     - bench run ``modeswitch`` with PUSCH and AXI traffic offered
     - passes, bench at 12f122d
   * - DR-6
     - dfe_rst_n alone emptied the FIFO while the start selector went on,
       and s_axi_aresetn alone changed the set-up mid-transmission.
     - serious
     - rst_n or dfe_rst_n aborts with its cause in FLAGS; the read side
       flushes at once; the clk_core side keeps its own grant copies.
     - bench runs ``reset_core``, ``reset_axi``, ``reset_dfe``
     - passes, bench at 12f122d
   * - DR-7
     - A twiddle window write meets the IFFT's read in every cycle of a
       pass: samples come out wrong or the write is lost with OKAY.
     - serious
     - Window writes only while CTRL.IFFT_HOLD holds the IFFT stopped;
       SLVERR and no change otherwise.
     - bench run ``axi``: window write during a transform
     - passes, bench at 12f122d
   * - DR-8
     - clk_cfg from a divider flop at the clock pins reaches the northwest
       registers about 440 ps late against 420.
     - serious
     - clk_cfg through an ICG beside the AXI registers; trunk on M6 and
       M7; insertion budgeted cell by cell.
     - insertion and skew script on the routed database
     - r04 (older netlist): skew 59.2 ps and clk_cfg 321.1 ps pass;
       insertion from clk_pll 362.6 ps at SS fails, open
   * - DR-9
     - The octant table has no word for index 256, and cos 0 = 1.0 does
       not fit a signed 16-bit word.
     - minor
     - Addresses 0 to 255 hold indices 1 to 256; index 0 and every
       quadrant multiple are exact rotations.
     - IFFT unit test and every bench symbol against the model
     - passes, bench at 12f122d
   * - DR-10
     - At P = 8, butterflies paired pi/4 apart read two addresses of one
       twiddle macro in one cycle.
     - minor
     - Pairing rule for P = 8.
     - none needed: P = 4 was chosen (see the runs' record)
     - not applicable
   * - DR-11
     - The largest extension plus CP is longer than the stored symbol and
       wraps more than once.
     - minor
     - Extension, CP and body read as one run with a wrapping address.
     - bench run ``cp``: zero and largest extension in both sizes
     - passes, bench at 12f122d
   * - DR-12
     - A ping-pong macro backed onto the notch's vertical edge, so the
       lbt_ pins could not escape on M4.
     - minor
     - North row ends 10 um short of the notch; lbt_ pins on the
       horizontal inner edge and near the corner.
     - floorplan check in CI
     - passes at r03 (13 rules); fails on a rotated macro and a moved pin
   * - DR-13
     - AXI and PUSCH budgets leave no room for a path from an input to an
       output.
     - minor
     - Every ready and grant output from a register; skid buffer on PUSCH.
     - sign-off port budgets in every mode
     - r04: sdc passes in every mode and every functional port path meets;
       scan_out[7] misses by 0.2 ps in ECO (scan structure), open
   * - DR-14
     - With one slot draining a one-symbol transmission, the next grant's
       candidate 2 has no slot, so a decision for it finds it not ready,
       or it overwrites samples still to be sent.
     - serious
     - A draining slot can take the next symbol behind its last read:
       word w is written only after its final read, in cycles the drain
       does not use the macro; ready after the last word.
     - bench run ``backtoback``
     - passes, bench at 12f122d
   * - DR-15
     - The pass rule ignored the candidate that the decision names, so a
       candidate whose start was missed could be sent.
     - serious
     - A decision applies to the candidate it names; a failure rules out
       that candidate and earlier ones; the grant is returned after
       candidate 2 fails.
     - bench run ``lbt``: named-candidate case
     - passes, bench at 12f122d
   * - DR-16
     - Live symbols took the subband mask in force when each was mapped,
       so a mask change for the next grant put them on a subband that
       failed for their own.
     - serious
     - Live symbols use the started candidate's recorded mask and are
       mapped only after the decision.
     - bench run ``lbt``: mask change during live symbols
     - passes, bench at 12f122d
   * - DR-17
     - It was not stated whether PUSCH REs of a blocked subband are
       consumed, so the stream could fall out of step with the symbols.
     - serious
     - The stream carries every data RE of the granted interlaces; the
       mapper takes and discards those in blocked subbands.
     - bench run ``lbt``: partial mask with data symbols
     - passes, bench at 12f122d
   * - DR-18
     - An asynchronously asserted reset drives synchronous reset inputs,
       so some set-up registers clear before an edge and a valid bit
       after it.
     - serious
     - The AXI and DFE resets are synchronized in assertion and release;
       rst_n stops clk_core, which restarts with reset held.
     - sign-off timing of the reset nets; bench reset runs
     - bench reset runs pass at 12f122d; r04 times the reset nets as
       ordinary paths in every mode, and they meet
   * - DR-19
     - A grant return or end during s_axi_aresetn is lost, because the
       grant status registers are held in reset.
     - serious
     - Events wait in clk_core until the port, out of reset, has
       presented and acknowledged them.
     - bench run ``reset_axi``
     - passes, bench at 12f122d
   * - DR-20
     - The grant status port has no handshake, and an event (the switch's
       own ABORTED event) could be presented while the neighbour re-takes
       clk_cfg's phase, so it could be missed or seen twice.
     - serious
     - No grant event is presented while the switch holds the ready
       outputs low; it waits in clk_cfg's queue until the window ends.
     - bench run ``modeswitch`` with ``+abort_mode``: no grant_valid inside
       the window
     - passes at ee5cef6; the check fails when switch_hold is removed from
       the event presentation
   * - DR-21
     - With the next grant pushed as soon as the current one starts, a
       1,024-point candidate unloaded behind a draining 2,048-point slot
       finished before the drain ended; its last-word event was lost, the
       slot stayed in FILL and the next grant deadlocked.
     - serious
     - The slot becomes READY once its last word is written and the drain
       has ended, whichever is later, also after an abort of the drain.
     - bench run ``backtoback`` (1,024 points behind 2,048 and the
       reverse); scripts/check_modeswitch with overlapped pushes; txctl
       unit tests 11 and 12
     - failed before 26076ec; passes at f1d7afa
   * - DR-22
     - Grant A (four symbols) starts while grant B is held behind it. The
       sequencer takes A's live symbols 1 and 2, B's candidate 0 and then
       A's live symbol 3, but after a 36 us stall of the PUSCH stream it
       takes A's three live symbols first. The MAC cannot know which, so
       REs land in the wrong symbol.
     - serious
     - Every live symbol of a started grant is chosen before any candidate
       of the next grant, so the stream is each grant's candidates and then
       its live symbols, in push order.
     - bench run ``backtoback``: pairs pushed before the first decision,
       with no stall, a 36 us stall at four and six symbols, and a 36 us
       CTRL.IFFT_HOLD
     - fails on release 1.5's txctl (all but the four-symbol stall);
       passes at ca27c44 (run r24)
   * - DR-23
     - A transmission aborted by dfe_rst_n or a mode switch before its
       live symbols 2 and 3 are mapped drops them, so the next grant takes
       their REs and the stream stays shifted until rst_n.
     - serious
     - The live symbols not yet mapped are mapped for their REs only, and
       the grant stays held until then.
     - bench runs ``reset_dfe`` and ``modeswitch`` (both): a four-symbol
       grant aborted 3 us after its decision, then a one-symbol grant; the
       stream must stand at the next grant's first beat
     - fails on release 1.5's txctl; passes at ca27c44 (run r24)
   * - DR-24
     - rst_n falls 0.1 to 0.3 ns after the clk_cfg edge that raised
       awready and wready for a GRANT_PUSH or a twiddle write. The first
       clk_cfg edge after the restart answers it OKAY while the core reset
       holds the toggle to clk_core, and the write is lost.
     - serious
     - The AXI readys and the commit of a write or read wait until the
       core reset has cleared.
     - bench runs ``reset_core`` (STATUS read and GRANT_PUSH across rst_n)
       and ``axi`` (twiddle write across rst_n)
     - fails on release 1.5's regs; passes at ca27c44 (run r24)
