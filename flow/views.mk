# HAND-OFF VIEWS
# Synthesis already cut the checkout path out of the function names (flow/synth_names.tcl), so
# the netlist view is the final netlist as it stands.
# Each Liberty view is written in a session that holds only its own corner, because with both
# corners loaded the fast view takes the slow clock-to-output. ASAP7 has one set of extraction
# rules, so the SPEF of each corner is the same extraction.
NRUTX_VIEWS ?= $(NRUTX_ROOT)/build/views
NRUTX_VIEW_MODES ?= FULL ECO SHIFT

.PHONY: nrutx-views
nrutx-views:
	mkdir -p $(NRUTX_VIEWS) $(LOG_DIR)
	cp $(RESULTS_DIR)/6_final.gds $(NRUTX_VIEWS)/nrutx.gds
	cp $(RESULTS_DIR)/6_final.v $(NRUTX_VIEWS)/nrutx.v
	for corner in $(CORNERS); do cp $(RESULTS_DIR)/6_final.spef $(NRUTX_VIEWS)/nrutx_$$corner.spef; done
	cp $(NRUTX_ROOT)/constraints/nrutx_full.sdc $(NRUTX_ROOT)/constraints/nrutx_eco.sdc \
	  $(NRUTX_ROOT)/constraints/nrutx_shift.sdc $(NRUTX_ROOT)/constraints/nrutx_common.tcl $(NRUTX_VIEWS)/
	set -o pipefail; NRUTX_VIEWS=$(NRUTX_VIEWS) \
	  $(OPENROAD_CMD) -no_splash $(NRUTX_BACKEND)/views_physical.tcl 2>&1 | tee $(LOG_DIR)/7_views_physical.log
	set -o pipefail; NRUTX_VIEWS=$(NRUTX_VIEWS) \
	  $(OPENROAD_CMD) -no_splash $(NRUTX_BACKEND)/views_spares.tcl 2>&1 | tee $(LOG_DIR)/7_views_spares.log
	set -o pipefail; for corner in $(CORNERS); do for mode in $(NRUTX_VIEW_MODES); do \
	  NRUTX_VIEWS=$(NRUTX_VIEWS) NRUTX_VIEW_CORNER=$$corner NRUTX_VIEW_MODE=$$mode \
	  $(OPENROAD_CMD) -no_splash $(NRUTX_BACKEND)/views_liberty.tcl 2>&1 \
	  | tee $(LOG_DIR)/7_views_liberty_$${mode}_$$corner.log || exit 1; done; done
	ls -l $(NRUTX_VIEWS)

# STAGE INPUTS
# The finish databases that the views read are compared by flow/stages.py. They are not listed
# here, because a prerequisite on 6_final.gds would merge the GDS again at every call.
nrutx-views: $(NRUTX_FLOW)/views.mk $(NRUTX_FLOW)/config.mk $(NRUTX_FLOW)/geometry.tcl \
  $(NRUTX_BACKEND)/views_physical.tcl $(NRUTX_BACKEND)/views_spares.tcl $(NRUTX_BACKEND)/views_liberty.tcl \
  $(NRUTX_ROOT)/constraints/nrutx_full.sdc $(NRUTX_ROOT)/constraints/nrutx_eco.sdc \
  $(NRUTX_ROOT)/constraints/nrutx_shift.sdc $(NRUTX_ROOT)/constraints/nrutx_common.tcl /opt/signoff/sdc.tcl
