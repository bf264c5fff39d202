# ECO STAGE
# Runs with FLOW_VARIANT set to the ECO's variant. It reads the routed database of the base
# variant and leaves 6_1_fill.odb and its SDC, so that do-6_report and do-gds finish it.
NRUTX_ECO_SOURCE ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
NRUTX_ECO_DRC    ?= $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_route_drc.rpt

.PHONY: nrutx-eco
nrutx-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	set -o pipefail; NRUTX_ECO_SOURCE=$(NRUTX_ECO_SOURCE) NRUTX_ECO_DRC=$(NRUTX_ECO_DRC) \
	  $(OPENROAD_CMD) -no_splash $(NRUTX_BACKEND)/eco.tcl 2>&1 | tee $(LOG_DIR)/6_0_eco.log
	cp $(NRUTX_ECO_SOURCE)/nrutx_scan_chains_cts.txt $(RESULTS_DIR)/nrutx_scan_chains.txt

# STAGE INPUTS
# The base databases and the DRC report that the ECO reads are compared by flow/stages.py.
# do-6_report runs the final report hooks on the ECO's database.
nrutx-eco: $(NRUTX_FLOW)/eco.mk $(NRUTX_FLOW)/config.mk $(NRUTX_FLOW)/backend.mk \
  $(NRUTX_BACKEND)/eco.tcl $(NRUTX_BACKEND)/report.tcl \
  $(NRUTX_BACKEND)/final_pre.tcl $(NRUTX_BACKEND)/final_post.tcl
