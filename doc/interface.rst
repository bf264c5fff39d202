===============
nrutx interface
===============

This document gives everything that is seen at the ports and registers of
nrutx, fully enough to verify the block from. The function behind it is in
the *nrutx specification*. It describes release 1.6. How each release
changed the ports and registers is kept in the release notes.

Ports
=====

Every output is driven straight from a register but pusch_ready,
s_axi_awready, s_axi_wready and s_axi_arready. pusch_ready is its register
ANDed with the inverted clk_core reset, and the AXI readys are theirs ANDed
with an inverted copy of that reset on clk_cfg, which rst_n also sets at
once. All four fall as soon as rst_n is asserted (see the reset section
below). Inputs are timed against
the clock named in the table and are driven by a BUFx4_ASAP7_75t_L;
outputs load 10 fF. Budgets are for FULL and keep the same fraction of the
period in ECO and SHIFT.

.. list-table:: Clocks, resets and mode (middle of the south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk_pll
     - in
     - 1
     - 1,000 MHz source of clk_core in FULL
   * - clk_sr
     - in
     - 1
     - 491.52 MHz source of clk_core in ECO, asynchronous to clk_pll
   * - clk_scan
     - in
     - 1
     - 100 MHz scan clock, used when test_mode is 1
   * - clk_dfe
     - in
     - 1
     - 122.88 MHz from the DFE, asynchronous to every other clock
   * - rst_n
     - in
     - 1
     - clk_core reset, active low, asynchronous; clk_core and clk_cfg stop
       while it is low
   * - mode_eco
     - in
     - 1
     - 1 selects clk_sr, 0 selects clk_pll; asynchronous level, changed only
       between transmissions

.. list-table:: LBT decision and slot timer (notch inner edges, clk_core, input 400 ps)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - lbt_valid
     - in
     - 1
     - one-cycle decision strobe
   * - lbt_candidate
     - in
     - 2
     - the candidate (0 to 2) that the decision refers to; 3 is taken as 2
   * - lbt_pass
     - in
     - 2
     - pass bit per subband (bit 0 subband 0)
   * - lbt_mask
     - in
     - 2
     - subband mask in force; sampled when a candidate's mapping starts
   * - lbt_slot_sample
     - in
     - 15
     - slot timer: the slot sample index at which the first sample of a
       transmission started now leaves the DFE port. It must be stable in
       the cycle before lbt_valid and in that cycle

.. list-table:: PUSCH stream (west edge, lower half, clk_core, 450 ps each way)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - pusch_valid
     - in
     - 1
     - a beat is offered
   * - pusch_data
     - in
     - 64
     - two REs: bits 15:0 I and 31:16 Q of the lower subcarrier, bits 47:32
       I and 63:48 Q of the upper one
   * - pusch_ready
     - out
     - 1
     - a beat is taken on a clk_core edge with pusch_valid and pusch_ready
       both high

The REs are taken in a fixed order, so the MAC can send them without
watching the block's progress. Each pushed grant takes the REs of its three
candidate symbols, candidate 0 first, and then, if a decision starts it, of
its SYMBOLS - 1 live symbols in symbol order. The next grant's REs follow in
push order. Every candidate and live symbol takes its REs, also when its
grant is returned or its transmission is aborted before the symbol is
mapped. Only rst_n changes this. It drops the grants held, and the REs
after it belong to the next grant pushed. The number of REs of each symbol
is given in the specification (Mapper).

.. list-table:: AXI4-Lite slave (west edge, upper half, clk_cfg, 1.1 ns each way)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - s_axi_aresetn
     - in
     - 1
     - register reset, active low, asynchronous
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1, 1
     - write address handshake
   * - s_axi_awaddr
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1, 1
     - write data handshake
   * - s_axi_wdata
     - in
     - 32
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - byte strobes; a write with any strobe clear is answered SLVERR and
       changes nothing, except that one to GRANT_PUSH sets
       FLAGS.PUSH_REFUSED
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1, 1
     - write response handshake
   * - s_axi_bresp
     - out
     - 2
     - 00 OKAY or 10 SLVERR
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1, 1
     - read address handshake
   * - s_axi_araddr
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1, 1
     - read data handshake
   * - s_axi_rdata
     - out
     - 32
     - read data
   * - s_axi_rresp
     - out
     - 2
     - always 00 OKAY

.. list-table:: Grant status and clk_cfg phase (west edge, upper half)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - grant_valid
     - out
     - 1
     - clk_cfg, output 1.1 ns: one event in this clk_cfg cycle; two
       events are at least three clk_cfg cycles apart
   * - grant_event
     - out
     - 2
     - 0 STARTED, 1 RETURNED, 2 ENDED, 3 ABORTED
   * - grant_candidate
     - out
     - 2
     - the candidate that started (STARTED, ENDED, ABORTED); 0 for RETURNED
   * - cfg_phase
     - out
     - 1
     - clk_core, output 550 ps: clk_cfg rises on the clk_core rising edge
       that ends a cycle in which cfg_phase is high

.. list-table:: DFE samples (south edge, east of the clock pins, clk_dfe, output 4.07 ns)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - dfe_rst_n
     - in
     - 1
     - DFE-side reset, active low, asynchronous
   * - dfe_valid
     - out
     - 1
     - a sample is presented in this clk_dfe cycle
   * - dfe_i, dfe_q
     - out
     - 16, 16
     - the sample
   * - dfe_first
     - out
     - 1
     - first sample of a symbol (of its CP extension for the first symbol
       of a transmission)
   * - dfe_symbol
     - out
     - 4
     - symbol number (0 to 13) of the sample's symbol

.. list-table:: Scan (south edge, west of the clock pins, clk_scan, 40%)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - scan_in
     - in
     - 8
     - chain inputs
   * - scan_out
     - out
     - 8
     - chain outputs; driven low in the RTL and connected when the chains
       are stitched
   * - scan_en
     - in
     - 1
     - shift enable
   * - test_mode
     - in
     - 1
     - static: clk_scan on clk_core and on the DFE side, clk_cfg's gate
       open

The DFE port presents the first sample of a transmission as soon as it has
crossed the FIFO, then one sample every second clk_dfe cycle for a
2,048-point grant and every fourth for a 1,024-point grant. dfe_valid is
high for one cycle with each sample. Whenever it is low, dfe_i, dfe_q,
dfe_first and dfe_symbol are 0. dfe_valid is low between transmissions and
after any reset or abort until the next start.

A strobe that finds no sample inside a transmission presents nothing and
sets FLAGS.UNDERFLOW. The strobe keeps its rate, and the remaining samples
follow in order on later strobes, none lost or repeated. This happens only
when a live symbol is late, for example because the PUSCH stream stalls,
and in test mode.

In test mode (test_mode = 1) clk_scan replaces clk_dfe on the DFE side and
drives clk_core, so the strobe counts clk_scan cycles and the FIFO
underflows as above.

Registers
=========

Registers are 32 bits wide at word addresses. Unmapped addresses, GRANT_PUSH
and the twiddle window read 0, and fields not listed read 0. A write with
every strobe set to an unmapped address or to a read-only register changes
nothing and is answered OKAY. The set-up registers are copied into the
clk_core side by GRANT_PUSH, so changing them later does not affect a
pushed grant.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - 31:0 ID = 0x4E555458
     - 0x4E555458
   * - 0x004
     - CTRL
     - RW
     - 0 IFFT_HOLD: start no new symbol; twiddle writes are allowed once
       STATUS.IFFT_STOPPED is 1
     - 0
   * - 0x008
     - STATUS
     - RO
     - 0 IFFT_STOPPED (CTRL.IFFT_HOLD is set and the symbol under way has
       been mapped, transformed and unloaded, an unload that waits behind a
       drain included), 1 TX_ACTIVE, 2 GRANT_WAITING (the current grant waits
       for a decision), 3 ECO_ACTIVE (clk_core runs from clk_sr), 6:4
       SLOT_READY (bit s is 1 while slot s is READY, so a slot being drained
       reads 0), 9:8 GRANT_COUNT (grants held, 0 to 2)
     - 0, except ECO_ACTIVE
   * - 0x00C
     - FLAGS
     - W1C
     - 0 ABORT_MODE, 1 ABORT_CORE_RESET, 2 ABORT_DFE_RESET, 3 UNDERFLOW
       (the DFE strobe found the FIFO empty inside a transmission; a strobe
       between an abort and the end of its FIFO flush may also set it), 4
       PUSH_REFUSED (a GRANT_PUSH was refused)
     - 0
   * - 0x010
     - GRANT_CFG
     - RW
     - 0 SIZE (0 = 2,048, 1 = 1,024), 8:4 INTERLACES, 15:12 SYMBOLS
       (transmission length 1 to 14; 0 and 15 are reserved, and a push is
       refused while SYMBOLS holds one of them), 20:16 SLOT (slot number 0
       to 19; 20 to 31 are reserved, and a push is refused while SLOT
       holds one of them)
     - 0
   * - 0x014
     - CAND_SYM
     - RW
     - 3:0 candidate 0 start symbol, 7:4 candidate 1, 11:8 candidate 2
       (0 to 13; 14 and 15 are reserved, and a push is refused while any
       of the three holds one of them)
     - 0
   * - 0x018
     - DMRS_CFG
     - RW
     - 13:0 DMRS_SYMBOLS (bit l: symbol l carries DMRS), 16 N_SCID
     - 0
   * - 0x01C
     - DMRS_ID
     - RW
     - 15:0 N_ID
     - 0
   * - 0x020
     - DMRS_AMP
     - RW
     - 14:0 AMP
     - 0
   * - 0x024
     - SCALE
     - RW
     - 11:0 PASS_SHIFT (2 bits a pass, pass 0 in 1:0), 13:12 UNLOAD_SHIFT
     - 0
   * - 0x028
     - GRANT_PUSH
     - WO
     - a write pushes the set-up. The push is refused while two grants are
       held (STATUS.GRANT_COUNT = 2), while GRANT_CFG or CAND_SYM holds a
       reserved value (SYMBOLS 0 or 15, SLOT 20 to 31, a start symbol of
       14 or 15), and when a strobe is clear. A refused push is answered
       SLVERR, pushes nothing and sets FLAGS.PUSH_REFUSED
     - none
   * - 0x030
     - DECISIONS
     - RO
     - 15:0 decisions taken (started or ruled out), 31:16 decisions ignored
     - 0
   * - 0x034
     - OUTCOMES
     - RO
     - 15:0 grants returned, 31:16 transmissions ended (an aborted one is
       not counted)
     - 0
   * - 0x038
     - WORK_CYCLES
     - RW
     - 31:0 clk_core cycles in which the mapper, IFFT or unload was busy; a
       write clears it and SYMBOL_COUNT
     - 0
   * - 0x03C
     - SYMBOL_COUNT
     - RO
     - 7:0 symbols unloaded since the last clear
     - 0
   * - 0x400 to 0x7FC
     - TWIDDLE
     - WO
     - word k holds twiddle index k + 1: 31:16 SIN, 15:0 COS; reads return 0
     - not reset

The counters in DECISIONS, OUTCOMES, WORK_CYCLES and SYMBOL_COUNT live on
the clk_core side and are reset by rst_n. They wrap. FLAGS, CTRL and the
set-up registers are reset by s_axi_aresetn.

The reserved values are judged on GRANT_CFG and CAND_SYM as they stand when
the push is taken, so a set-up write whose response has come back always
counts. PUSH_REFUSED is set on the clk_cfg edge that takes the refused
push, which is the edge on which bvalid rises with SLVERR. GRANT_CFG resets
to 0, so after s_axi_aresetn every push is refused until GRANT_CFG is
written with a legal SYMBOLS.

STATUS.GRANT_COUNT counts the grants held. A grant is held from its push
until it has been returned, ended or aborted and every symbol that takes its
REs has been mapped (its three candidates, and its live symbols if it
started). Grants are released in push order. A grant returned after its
three candidates were mapped, or whose transmission ended, leaves
GRANT_COUNT two clk_core cycles after the decision or the end, once every
older grant has been released. A grant returned before its candidates were
mapped, and an aborted grant, stay held until the REs of their remaining
symbols have been taken, so they wait for the PUSCH stream. A push while two
grants are held is refused.

AXI4-Lite transfers
-------------------

- A write is taken when s_axi_awvalid and s_axi_wvalid are both high:
  awready and wready rise together for one cycle, in the clk_cfg cycle
  after both valids are first seen high, and bvalid follows in the next
  cycle. A new write is not taken while a response waits.
- A read is taken when s_axi_arvalid is high: arready rises for one cycle,
  in the clk_cfg cycle after arvalid is first seen high, and rvalid with the
  data follows in the next cycle. A new read is not taken while read data
  waits.
- bvalid and rvalid stay high until bready or rready, except in a mode
  switch. There they are held low with the response kept, and the same
  response is presented again after the switch. A master must therefore
  not treat a valid that falls during the switch as an error.
- All ready and valid outputs are low while the register side is in reset
  (see Resets) and in the switch window (see Mode switch). awready, wready
  and arready are also low while the clk_core side is in reset, and no
  write or read is completed then.

Mode switch
-----------

mode_eco is sampled on clk_core edges through two flops. Count as old-source
edge 1 the first clk_core edge at which the first flop samples the new
level. An output that is low at an edge is low in the cycle that ends there,
so nothing is taken on that edge. Then:

- pusch_ready, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and
  s_axi_rvalid are low at old-source edge 6 and every later edge of the old
  source, and at the first four edges of the new source. The last transfer
  before the switch can therefore be taken on old-source edge 5, and none is
  taken in the window. After the fourth new-source edge the outputs follow
  their normal rules again, and a held response is presented again.
- An LBT decision sampled at old-source edge 3 or later, up to the fourth
  new-source edge, is ignored. One sampled earlier can still start a
  transmission, which the switch then aborts.
- A transmission in progress is aborted (FLAGS.ABORT_MODE, ABORTED event)
  and the FIFO is emptied before clk_core changes source, so the old source
  runs on until the flush has completed.
- No grant event is presented in the window. An event queued during it,
  such as the ABORTED event of the switch itself, follows after the fourth
  new-source edge.
- cfg_phase keeps toggling on every clk_core edge through the switch, so it
  gives clk_cfg's phase on the new source from its first edge.

No clk_core phase across the switch is shorter than 450 ps.

Resets
------

Each reset is active low and may be asserted asynchronously. It must be held
low for at least:

- rst_n: two clk_dfe periods, because the DFE side samples it to empty the
  FIFO;
- s_axi_aresetn: two clk_cfg periods while clk_cfg runs (an assertion that
  ends while rst_n holds clk_cfg stopped is not seen);
- dfe_rst_n: two clk_dfe periods.

In test mode the DFE clock is clk_scan, and the widths count its periods.

rst_n stops clk_core and clk_cfg at once. pusch_ready, s_axi_awready,
s_axi_wready and s_axi_arready fall at once, cfg_phase goes high, and every
other output on clk_core or clk_cfg keeps the value of the last edge until
the clock restarts, so no transfer is taken in that time. The clock restarts on the source that mode_eco selects (see
the specification's clock switch), and clk_cfg ticks on its first edge. The
clk_core side is reset on the first two clk_core edges after the restart:
an LBT decision sampled on them is lost, and pusch_ready rises on the third
edge at the earliest, so the first beat can be taken on the fourth. The AXI
readys also stay low until the clk_core side is out of reset, so a write or
read whose readys had risen on the last clk_cfg edge before rst_n is taken
after the restart, and a push or twiddle write answered OKAY is carried
out.

s_axi_aresetn passes a three-stage synchronizer on clk_cfg in both
directions. Count as edge 1 the first clk_cfg edge at which the pin is
sampled low. The register side is reset on edge 4 and on every later edge
up to the third edge at which the pin is sampled high. After edge 4, the
AXI readys and valids and grant_valid are low. The readys can rise again on
the fourth edge at which the pin is sampled high.

dfe_rst_n passes a three-stage synchronizer on the DFE clock in both
directions, and a two-stage one into clk_core. The DFE outputs are 0 after
the fourth DFE clock edge at which the pin is sampled low, and stay 0 until
the next start.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write of one register taken in the same clk_cfg cycle
     - the read returns the value before the write
   * - a FLAGS bit set by an event in the cycle of a W1C write of that bit
     - the bit stays set
   * - a twiddle window write while STATUS.IFFT_STOPPED is 0 (during a
       transform, or without CTRL.IFFT_HOLD)
     - SLVERR, and no twiddle macro is written
   * - GRANT_PUSH with two grants held
     - SLVERR, nothing is pushed and FLAGS.PUSH_REFUSED is set
   * - GRANT_PUSH while CAND_SYM, GRANT_CFG.SLOT or GRANT_CFG.SYMBOLS
       holds a reserved value
     - SLVERR, nothing is pushed and FLAGS.PUSH_REFUSED is set, with or
       without two grants held and however many fields are reserved
   * - GRANT_PUSH in the first cycle after s_axi_aresetn ends, with no
       GRANT_CFG write since
     - refused because SYMBOLS is 0 there: SLVERR, nothing is pushed and
       FLAGS.PUSH_REFUSED is set
   * - GRANT_PUSH with a strobe clear
     - SLVERR, nothing is pushed and FLAGS.PUSH_REFUSED is set
   * - a legal GRANT_PUSH after a refused one
     - accepted as usual; FLAGS.PUSH_REFUSED keeps its value until it is
       cleared
   * - a decision for a candidate whose slot is not ready yet
     - the candidate and every lower-numbered one are ruled out; the grant
       is returned if candidate 2 is ruled out
   * - a decision naming a candidate that is ready and passing while a
       lower-numbered candidate is also ready and passing
     - only the named candidate starts
   * - a decision in the cycle in which the named candidate's last word is
       written
     - the candidate either starts or is ruled out; which one is free
   * - a decision in a case that the specification's decision rule
       ignores (no grant waiting, a grant that became current within four
       clk_core cycles, a transmission, an abort or FIFO flush, a mode
       switch, dfe_rst_n)
     - ignored and counted in DECISIONS[31:16]
   * - a second grant pushed while a transmission is in progress
     - its candidates are mapped once every live symbol of the
       transmission has been mapped, and computed while slots allow; its
       decisions are taken after the transmission ends
   * - a transmission aborted (dfe_rst_n, mode switch) before all its live
       symbols are mapped
     - the remaining live symbols take their REs and are not sent; the
       grant stays held until they have been mapped
   * - lbt_mask changing while a candidate is mapped
     - the value sampled at the start of that symbol's mapping is used
   * - mode_eco changing during a transmission
     - the transmission is aborted (FLAGS.ABORT_MODE, ABORTED event), the
       FIFO is emptied, then the clock switches
   * - two causes of an abort in one transmission (a mode switch and
       dfe_rst_n, or either of them with rst_n)
     - one ABORTED event, none when rst_n is among the causes; FLAGS shows
       at least one of the causes
   * - an AXI response waiting when a mode switch starts
     - bvalid or rvalid falls without bready or rready, and the same
       response is presented again after the switch
   * - PUSCH backpressure
     - pusch_ready may fall in any cycle; a beat is taken only with both
       high, and the skid buffer keeps every beat that was taken
   * - PUSCH beats offered during a mode switch or a clk_core reset
     - not taken (pusch_ready low)
   * - rst_n alone
     - the clk_core side, both grants and pending events are reset; a
       transmission is aborted with no event, the FIFO is emptied on both
       sides, dfe_valid stays low until the next start and
       FLAGS.ABORT_CORE_RESET is set if STATUS.TX_ACTIVE was 1 on the last
       clk_cfg edge before rst_n. TX_ACTIVE is loaded on the clk_core edge
       after the decision register, so an rst_n before the next clk_cfg
       edge (the second or third clk_core edge after the decision register,
       by clk_cfg's phase) sets no flag, and no sample or event of that
       start is presented.
       Registers keep their values. AXI transfers resume when clk_cfg runs
       again
   * - s_axi_aresetn alone
     - the registers return to their reset values and a response in flight
       is dropped; the clk_core side, its grants and a transmission in
       progress are not disturbed; grant events wait until the port is out
       of reset and are then presented in order
   * - dfe_rst_n alone
     - the DFE outputs go to 0 and a transmission in progress is aborted
       (FLAGS.ABORT_DFE_RESET, ABORTED event); no sample of it is presented
       after the reset, because a read side that was inside it waits for
       the abort's FIFO flush
   * - the first cycle after a reset ends
     - an access offered in the first cycle after the pin is released is
       held by its valid and taken as soon as the logic behind the port
       leaves reset (see Resets); nothing is lost or taken twice
   * - rst_n asserted after the clk_cfg edge that raised awready and wready
       or arready, before the handshake edge
     - the readys fall with rst_n; the access is held by its valids and
       taken after the restart, once the clk_core side is out of reset
