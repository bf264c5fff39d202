# PUSH REFUSAL (RELEASE 1.2)
# Release 1.1's final database with the push refusal ECO, as the flow variant push_refusal.
# Each step runs only when the content of its inputs changed (eco/run_stage.py).
PUSH_REFUSAL_CONFIG  := signoff/nrutx_push_refusal.toml
PUSH_REFUSAL_COPY    := $(ROOT)/build/eco/push_refusal
PUSH_REFUSAL_RESULTS := $(NRUTX_WORK)/results/asap7/nrutx/push_refusal
PUSH_REFUSAL_REPORTS := $(NRUTX_WORK)/reports/asap7/nrutx/push_refusal
PUSH_REFUSAL_BASE    := $(NRUTX_ECO_DIR)
PUSH_REFUSAL_ORFS     = $(NRUTX_ORFS) FLOW_VARIANT=push_refusal
PUSH_REFUSAL_STAGE    = $(PYTHON) eco/run_stage.py

.PHONY: push-refusal-copy push-refusal-synth push-refusal push-refusal-views ci-push-refusal-bench

# PATCHED COPY
push-refusal-copy:
	$(PYTHON) eco/patched_copy.py push_refusal

# SYNTHESIS
# The base's synthesis settings on the patched RTL.
PUSH_REFUSAL_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[2]))["files"]))' $(ROOT) $(PUSH_REFUSAL_COPY)/design.json)

push-refusal-synth: push-refusal-copy
	+$(PUSH_REFUSAL_STAGE) --record $(PUSH_REFUSAL_RESULTS)/stage_synth.json \
	  --inputs $(PUSH_REFUSAL_COPY)/rtl flow/config.mk constraints/nrutx_flow.sdc constraints/nrutx_common.tcl \
	    /opt/signoff/sdc.tcl \
	  --outputs $(PUSH_REFUSAL_RESULTS)/1_1_yosys_canonicalize.rtlil $(PUSH_REFUSAL_RESULTS)/1_2_yosys.v \
	    $(PUSH_REFUSAL_RESULTS)/1_2_yosys.sdc \
	  -- $(PUSH_REFUSAL_ORFS) VERILOG_FILES="$(PUSH_REFUSAL_RTL)" $(PUSH_REFUSAL_RESULTS)/1_2_yosys.v

# ECO ON THE ROUTED DATABASE
# The changed registers' cones come from the new netlist into release 1.1's final database, and
# the final report and the GDS are made from the result.
PUSH_REFUSAL_ENV = NRUTX_ECO_BASE=$(PUSH_REFUSAL_BASE) NRUTX_ECO_PATCH=$(PUSH_REFUSAL_RESULTS)/push_refusal_patch.tcl \
  NRUTX_ECO_CHAINS=$(NRUTX_RESULT_DIR)/nrutx_scan_chains.txt NRUTX_ECO_FLOP=SDFHx1_ASAP7_75t_L \
  NRUTX_ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R NRUTX_ECO_HOLD_MARGIN=20

push-refusal: push-refusal-synth eco
	+$(PUSH_REFUSAL_STAGE) --record $(PUSH_REFUSAL_RESULTS)/stage_eco.json \
	  --inputs $(PUSH_REFUSAL_BASE)/6_final.odb $(PUSH_REFUSAL_BASE)/6_final.sdc $(NRUTX_RESULT_DIR)/nrutx_scan_chains.txt \
	    $(PUSH_REFUSAL_RESULTS)/1_2_yosys.v eco/fanin_cones.py eco/push_refusal/registers.txt \
	    eco/push_refusal/push_refusal.tcl eco/push_refusal/push_refusal.mk flow/config.mk flow/backend.mk \
	    flow/backend/final_pre.tcl flow/backend/final_post.tcl flow/backend/report.tcl \
	  --outputs $(PUSH_REFUSAL_RESULTS)/6_1_fill.odb $(PUSH_REFUSAL_RESULTS)/6_final.odb \
	    $(PUSH_REFUSAL_RESULTS)/6_final.sdc $(PUSH_REFUSAL_RESULTS)/6_final.spef $(PUSH_REFUSAL_RESULTS)/6_final.v \
	    $(PUSH_REFUSAL_RESULTS)/6_final.gds $(PUSH_REFUSAL_RESULTS)/nrutx_scan_chains.txt \
	  -- 'set -e -o pipefail; \
	    $(PYTHON) eco/fanin_cones.py $(PUSH_REFUSAL_RESULTS)/1_2_yosys.v eco/push_refusal/registers.txt \
	      --out $(PUSH_REFUSAL_RESULTS)/push_refusal_patch.tcl; \
	    $(PUSH_REFUSAL_ENV) $(PUSH_REFUSAL_ORFS) RUN_SCRIPT=$(ROOT)/eco/push_refusal/push_refusal.tcl \
	      RUN_LOG_NAME_STEM=6_0_push_refusal run; \
	    grep -q "push_refusal: 0 violations left by the router" $(NRUTX_WORK)/logs/asap7/nrutx/push_refusal/6_0_push_refusal.log; \
	    cp $(PUSH_REFUSAL_RESULTS)/6_1_fill.sdc $(PUSH_REFUSAL_RESULTS)/6_final.sdc; \
	    $(PUSH_REFUSAL_ORFS) do-6_report do-gds'

# HAND-OFF VIEWS
# Release 1.2's views come from the ECO's database, into build/views.
push-refusal-views: push-refusal views
	+$(PUSH_REFUSAL_STAGE) --record $(ROOT)/build/views/stage_views.json \
	  --inputs $(addprefix $(PUSH_REFUSAL_RESULTS)/6_final.,odb spef gds v) flow/views.mk flow/config.mk \
	    flow/geometry.tcl flow/backend/views_physical.tcl flow/backend/views_liberty.tcl \
	    constraints/nrutx_full.sdc constraints/nrutx_eco.sdc constraints/nrutx_shift.sdc constraints/nrutx_common.tcl \
	    /opt/signoff/sdc.tcl \
	  --outputs $(ROOT)/build/views/nrutx.lef $(ROOT)/build/views/nrutx.v \
	  -- 'rm -rf $(ROOT)/build/views && $(PUSH_REFUSAL_ORFS) NRUTX_VIEWS=$(ROOT)/build/views nrutx-views'

# CI
ci-push-refusal-bench: push-refusal-copy
	signoff run $(PUSH_REFUSAL_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/ci-push-refusal-bench
