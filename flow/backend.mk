NRUTX_BACKEND := $(NRUTX_FLOW)/backend

# ORFS drops SDC_FILE after synthesis, so the hooks read the constraints under a name of their own.
export NRUTX_SDC := $(SDC_FILE)

# CLOCK TREE
# One BUFx12 tree from the clock switch, in SLVT: the LVT tree came to about 380 ps of insertion
# at the slow corner against the 350 ps limit. Trees are built below the switch and the gate only,
# because the builder otherwise buffers each source pin again ahead of the switch. The SDC is
# sourced again after the tree, so the stock repair is skipped and cts_post.tcl repairs
# against the new port budgets instead.
export PRE_CTS_TCL            = $(NRUTX_BACKEND)/cts_pre.tcl
export POST_CTS_TCL           = $(NRUTX_BACKEND)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -clk_nets "clk_core clk_cfg clk_dfe_int" \
                                -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
                                -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_SL -apply_ndr none

# REPAIR
# Margins in ps. The hold margin covers the gap between the flow's session, which holds both
# corners and the flow's SDC, and sign-off, which reads one mode and one corner at a time. On
# release 1.2's final database the flow's hold slack exceeded sign-off's by at most 2.69 ps at
# any endpoint within 40 ps of failing, in every mode at both corners (scripts/hold_gap.py, with
# the DFE side's registers and the synchronizer first stages apart, whose SHIFT hold the
# flow's SDC does not time and the closure stage repairs under the SHIFT constraints).
export HOLD_SLACK_MARGIN  = 4
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(NRUTX_BACKEND)/groute_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(NRUTX_BACKEND)/groute_post.tcl

# DETAILED ROUTE AND ANTENNAS
# The first routed database kept one violation from the fourth iteration to the sixtieth, for half
# an hour. Twenty iterations leave such a rest to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(NRUTX_BACKEND)/droute_post.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(NRUTX_BACKEND)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(NRUTX_BACKEND)/final_post.tcl

# STAGE INPUTS
# The repair margins above are read from the floorplan on, so config.mk lists this file there too.
$(NRUTX_RESULTS)/4_1_cts.odb: $(NRUTX_BACKEND)/cts_pre.tcl $(NRUTX_BACKEND)/cts_post.tcl \
  $(NRUTX_BACKEND)/scan_order.tcl $(NRUTX_RESULTS)/nrutx_scan_chains.txt \
  $(NRUTX_BACKEND)/report.tcl $(NRUTX_FLOW)/backend.mk $(NRUTX_CONSTRAINTS)
$(NRUTX_RESULTS)/5_1_grt.odb: $(NRUTX_BACKEND)/groute_post.tcl $(NRUTX_BACKEND)/report.tcl
$(NRUTX_RESULTS)/5_2_route.odb: $(NRUTX_BACKEND)/droute_post.tcl
$(NRUTX_LOGS)/6_report.log: $(NRUTX_BACKEND)/final_pre.tcl $(NRUTX_BACKEND)/final_post.tcl \
  $(NRUTX_BACKEND)/report.tcl
