Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - cb9cb10
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 52,645
     - 7,030 cells, 14,830 macros
     - r01_first_synthesis.rst
   * - r02
     - b2e858b
     - placement
     - FULL +0.047 functional, -0.409 scan lockup; flow SDC -0.027
     - FULL -0.409; flow SDC -1.78
     - +0.0075 (flow SDC, ideal clocks)
     - none
     - none
     - 57,759 standard cells with taps (50,631 movable)
     - L 42,212 at 54%
     - r02_first_placement.rst
   * - r03
     - 26076ec
     - placement
     - +0.092 functional (clk_core); flow SDC -0.040 on scan_en
     - flow SDC -2.88
     - +0.018 (ideal clocks)
     - none
     - none
     - 46,336 on rows
     - L 41,162 at 53.8% (frozen outline)
     - r03_frozen_outline.rst
   * - r04
     - b2e858b (RTL), flow of 78269a6
     - GDS, whole signoff run
     - functional +0.039; scan -0.647 (FULL SS)
     - 0 functional
     - +0.0024 FULL/ECO FF; -0.176 SHIFT SS
     - 0
     - 0 DRC beyond stock, 1 router marker
     - 57,752
     - 8,154 cells, 55.1% of the L
     - r04_first_full_pass.rst
   * - r05
     - 26076ec (frozen RTL), flow of cf40be3
     - clock tree; stopped in global route (DPL-0036)
     - +0.0052 at the tree
     - 0
     - +0.0234 SS, +0.0020 FF at the tree
     - none
     - none
     - 54,030
     - 7,654 cells
     - r05_frozen_route_attempt.rst
   * - r06
     - fd617d9 (frozen RTL of 26076ec)
     - GDS, hand-off views, whole signoff run (21 pass)
     - final +0.0090 (flow); signoff FULL and ECO pass at SS, TT, FF
     - 0
     - flow -0.0009 SS, -0.0010 FF; signoff FULL and ECO pass; SHIFT -0.145
     - 0
     - 1 router marker
     - 52,874
     - 7,571 cells
     - r06_frozen_routed.rst
   * - r07
     - 26076ec RTL, flow of d876e57, ECO of 76fe840
     - GDS, ECO stage, signoff subset (slack, clocks, electrical, crossings, routing)
     - final +0.0365 (flow); signoff setup +0.0676
     - 0
     - flow +0.0264 SS, +0.0073 FF; signoff SHIFT -0.033
     - 0
     - 1 router marker, also after the ECO
     - 53,212
     - 7,609 cells
     - r07_scan_clock_fixes.rst
   * - r08
     - 21ce3d4 to finish, d157466 for ECO, views and signoff
     - GDS, ECO, views, own checks, whole signoff run (22 pass)
     - final +0.0295 (flow); signoff setup +0.0688
     - 0
     - flow +0.0348 SS, +0.0097 FF; signoff hold +0.0097, SHIFT passes
     - 0
     - 0
     - 53,557
     - 7,619 cells
     - r08_nofsm_eco.rst
   * - r09
     - ccf9d76, moved to 18c1634 before its ECO
     - stopped in the ECO stage (63 router violations)
     - final +0.0295 (flow, base)
     - 0
     - flow +0.0153 SS, +0.0019 FF (base)
     - 0
     - 63 after the ECO
     - 53,164 (base)
     - 7,580 cells
     - r09_release_attempt.rst
   * - r10
     - 26208cf (clean clone of e5f396f, ECO rerun), views of 0def729
     - GDS, ECO, views, own checks, whole signoff run: OPEN, 27 pass, clock slew at TT open
     - signoff +0.0639
     - 0
     - signoff +0.0126
     - 0
     - 0
     - 53,545
     - 7,618 cells
     - r10_release.rst
   * - r11
     - 4567c81 (copy of r10's clone, stages before the tree kept), views and path report of c2bc336, checkout of 125200d
     - clock tree, GDS, ECO, views, own checks, whole signoff run: SIGNOFF PASS, 28 pass
     - signoff +0.0672
     - 0
     - signoff +0.0137
     - 0
     - 0
     - 53,518
     - 7,616 cells
     - r11_signed_off.rst
   * - r12
     - abf0c46, clean clone, empty build
     - whole flow, ECO, views, own checks, whole signoff run: SIGNOFF PASS, 28 pass; the same figures as r11
     - signoff +0.0672
     - 0
     - signoff +0.0137
     - 0
     - 0
     - 53,518
     - 7,616 cells
     - r12_clean_checkout.rst
   * - r13
     - da7466f (release 1.1's stages), then c9c71f3, clean clone, empty build
     - whole flow, closure ECO, push refusal ECO (release 1.2), both releases' views, own checks on both databases, signoff on both configurations: SIGNOFF PASS, 28 and 29 pass
     - signoff +0.0672 (1.1), +0.0698 (1.2)
     - 0
     - signoff +0.0137 (both)
     - 0
     - 0
     - 53,518 (1.1), 53,578 (1.2)
     - 7,616 cells (1.1), 7,621 cells (1.2)
     - r13_push_refusal.rst
   * - r14
     - 1390ef5 (scripts), release 1.2's database from r13
     - no build: hold cells of release 1.2 by class and cause
     - none
     - none
     - none
     - none
     - none
     - 53,578
     - 6,771 hold cells, 502.8 um2
     - r14_hold_causes.rst
   * - r15
     - c2cef2c (flow), 5302dce (checks)
     - whole flow from synthesis, closure stage, views, own checks, whole signoff run: 3 checks fail (one SHIFT hold miss of 0.7 ps at SS, a crossing entry matching nothing, the Liberty views not yet committed)
     - flow +0.0342
     - 0
     - signoff -0.0007 (SHIFT SS)
     - 0
     - 0
     - 47,790
     - 7,236 cells
     - r15_hold_planned.rst
   * - r16
     - 5302dce (synthesis to detailed route), 808ff29 (closure stage, views), 1810078 (signoff), clean clone, empty build
     - whole flow, closure stage, views, own checks, whole signoff run: SIGNOFF PASS, 28 pass, goals met (release 1.3)
     - signoff +0.0561
     - 0
     - signoff +0.0032
     - 0
     - 0
     - 47,837
     - 7,240 cells, 1,293 hold cells
     - r16_release_1_3.rst
   * - r17
     - e1e05d4 (release 1.3's database from r16)
     - analysis only: signoff's crossing search on release 1.2 and 1.3, scratch copies, the flow/signoff hold gap on release 1.3's database
     - none
     - none
     - none
     - none
     - none
     - 47,837
     - hold gap 3.08 ps
     - r17_crossing_search.rst
   * - r18
     - efd65d0, 9f37051 (flow)
     - whole flow from synthesis, closure stage, views, own checks, partial signoff runs: SRAM span missed in report_physical, tie net names refused by signoff's netlist reader
     - signoff +0.0492
     - 0
     - signoff +0.0027
     - 0
     - 0
     - 48,931
     - 7,369 cells, 1,139 hold cells
     - r18_spares_first_build.rst
   * - r19
     - c9c581c (flow)
     - tree stage to views, own checks, whole signoff run: 28 pass, slack fails (hold -3.4 ps at FF on two SRAM data pins), rtl fails (random runs)
     - signoff +0.0502
     - 0
     - signoff -0.0034
     - 0
     - 0
     - 48,772
     - 7,354 cells, 977 hold cells
     - r19_sram_clocks_at_pin.rst
   * - r20
     - 3fc782e (synthesis to finish), 266a0c0 (closure stage, views, signoff), clean clone, empty build
     - whole flow, closure stage, views, own checks, whole signoff run: SIGNOFF OPEN, 28 pass, rtl open (random runs), goals met (release 1.4)
     - signoff +0.0501
     - 0
     - signoff +0.0041
     - 0
     - 0
     - 48,789
     - 7,353 cells, 994 hold cells, 1,216 spares
     - r20_release_1_4.rst
   * - r21
     - 7e3950a (synthesis to views), bbc4908 (Liberty views, signoff), clean clone, empty build
     - whole flow, closure stage, views, own checks, whole signoff run: SIGNOFF PASS, 29 pass, rtl passes draws 0 to 7 (release 1.4.1)
     - signoff +0.0543
     - 0
     - signoff +0.0041
     - 0
     - 0
     - 48,694
     - 7,343 cells, 934 hold cells, 1,216 spares
     - r21_release_1_4_1.rst
   * - r22
     - c3c0b9f (base stages), 43cfa99 (ECO, views), 915b0e0 (signoff), clone
     - release 1.4.1 rebuilt (netlist and DEF equal r21's), symbols refusal ECO, own checks, both signoff runs: SIGNOFF PASS, 29 and 30 pass; rtl draws 1 to 7 on release 1.5; a preview of r23, whose ECO netlist, DEF and SPEF it equals
     - signoff +0.0543
     - 0
     - signoff +0.0041
     - 0
     - 0
     - 48,694
     - 7,343 cells, 5 of 1,216 spares used
     - r23_release_1_5.rst
   * - r23
     - 915b0e0, clean clone, empty build
     - whole flow, closure stage, symbols refusal ECO, both releases' views, own checks on both databases, both signoff runs: SIGNOFF PASS, 29 and 30 pass, frozen and goals 9 of 9, rtl passes draws 0 to 7 (release 1.5)
     - signoff +0.0543
     - 0
     - signoff +0.0041
     - 0
     - 0
     - 48,694
     - 7,343 cells, 5 of 1,216 spares used, 13 nets routed again
     - r23_release_1_5.rst
   * - r24
     - 40483ed (make views), ca27c44 (make signoff), clean clone, empty build
     - whole flow from synthesis with the three port repairs, views, own checks, signoff: SIGNOFF PASS, 29 pass; report_physical's SRAM clock span missed by 1.7 ps (release 1.6)
     - signoff +0.0930
     - 0
     - signoff +0.0042
     - 0
     - 0
     - 48,866
     - 7,371 cells, no spare used
     - r24_release_1_6.rst

runs/signoff.csv keeps the rows of the sign-off configurations that still
run, and each ``--record`` run replaces its own configuration's rows. The
push refusal configuration (nrutx_push_refusal, release 1.2) was retired
with release 1.3 at commit 3055d14, so its rows are no longer in the file.
Run r13 signed off nrutx (release 1.1) and nrutx_push_refusal (release
1.2). The figures of both are kept in runs/r13/signoff_verdicts.txt (the
figures line under each verdict), with the record in
runs/r13_push_refusal.rst and the own checks on release 1.2 in
runs/r13/own_checks_push_refusal.txt. The rows themselves are in
runs/signoff.csv as commit 242d8c6 wrote them (``git show
242d8c6:runs/signoff.csv``).
