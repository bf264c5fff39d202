r09: first release attempt, stopped in its ECO stage
====================================================

Run r09 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ccf9d76. The clone was moved forward to commit 18c1634 during
detailed routing, which changed only the ECO script (the clock leaf split)
and the sign-off configuration, so that the ECO stage and sign-off would
read them. Synthesis to the finished base database reproduced run r08
exactly (the same figures at every stage, 53,164 cells, final setup
+29.5 ps at SS).

The ECO stage split the three clock leaves that r08 had shown over 60 ps
at the slow corner (``clknet_leaf_91`` and ``clknet_leaf_123`` of
clk_core, ``clknet_leaf_3_clk_cfg`` with 34 of its 41 sinks) and put 47
delay buffers ahead of synchronizer first stages. Its detailed route then
stopped with DRT-1231, a pin without an access point
(``u_txfifo.u_dfeout.q_reg[2]/SE``), on a net that the stage had not
touched. The stage removed that net's wire and routed again, as it does
for this error, but the second route kept 63 violations (25 shorts, 27
end-of-line keep-outs, 6 spacing, 4 end-of-line spacing, 1 cut spacing)
through all 20 iterations.

The run was stopped there, because a GDS with router violations cannot
pass, and because the clk_sr fix of commit e5f396f was already running as
r10. The ECO stage now routes the nets that the router's report names
again, twice at most, when it ends with violations (commit 5a86c37).
Nothing of r09 was signed off or kept as a view.
