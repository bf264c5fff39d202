r12: make signoff from a clean checkout
=======================================

Run r12 is ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh
clone of commit abf0c46 with an empty ``build/``: every stage from
synthesis ran, then the ECO stage, the views, the own checks, the path
report and the whole signoff run, in 67 minutes of wall time.

signoff's verdict::

   SIGNOFF PASS nrutx: 28 passed; not applicable: lock, frozen, antenna,
   levels, faults, record

lock was not applicable for the same reason as in r11 (no locked limits
beside the clone); in the checkout it passes. Every own script passed.

The run repeats r11 exactly at 8 threads. Compared with r11's files:

- the flow's stage figures (clock tree, global route, final) are the same
  line for line;
- the base 6_final.v is the same once the checkout's path is taken out of
  3,039 wire names (Yosys names the nets of an RTL function after the source
  file's absolute path), and the rebuilt check found the committed views
  equal to r12's;
- runs/signoff.csv came out the same byte for byte, and so did the worst
  path reports of FULL, ECO and SHIFT and report_physical on the final
  database.

So r11's figures in the README are the figures of a clean checkout. The
absolute checkout path in the routed netlist's wire names (``nrutx.v``, the
netlist view) is a weakness of the hand-off netlist, listed in the README.
