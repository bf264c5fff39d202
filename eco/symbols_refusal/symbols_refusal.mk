# SYMBOLS REFUSAL (RELEASE 1.5)
# Release 1.4.1's final database with the symbols refusal ECO, wired from spare cells, as the flow
# variant symbols_refusal. Each step runs only when the content of its inputs changed
# (eco/run_stage.py).
SYMBOLS_CONFIG  := signoff/nrutx_symbols_refusal.toml
SYMBOLS_COPY    := $(ROOT)/build/eco/symbols_refusal
SYMBOLS_RESULTS := $(NRUTX_WORK)/results/asap7/nrutx/symbols_refusal
SYMBOLS_LOGS    := $(NRUTX_WORK)/logs/asap7/nrutx/symbols_refusal
SYMBOLS_BASE    := $(NRUTX_ECO_DIR)
SYMBOLS_ORFS     = $(NRUTX_ORFS) FLOW_VARIANT=symbols_refusal
SYMBOLS_STAGE    = $(PYTHON) eco/run_stage.py

.PHONY: symbols-refusal-copy symbols-refusal-synth symbols-refusal symbols-refusal-views symbols-refusal-checks \
  ci-symbols-refusal-bench

# PATCHED COPY
symbols-refusal-copy:
	$(PYTHON) eco/patched_copy.py symbols_refusal

# SYNTHESIS
# The base's synthesis settings, the flip-flop copy merge included, on the patched RTL.
SYMBOLS_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[2]))["files"]))' $(ROOT) $(SYMBOLS_COPY)/design.json)

symbols-refusal-synth: symbols-refusal-copy
	+$(SYMBOLS_STAGE) --record $(SYMBOLS_RESULTS)/stage_synth.json \
	  --inputs $(SYMBOLS_COPY)/rtl flow/config.mk flow/synth.tcl flow/synth_flop_copies.tcl flow/synth_names.tcl \
	    constraints/nrutx_flow.sdc constraints/nrutx_common.tcl /opt/signoff/sdc.tcl \
	  --outputs $(SYMBOLS_RESULTS)/1_1_yosys_canonicalize.rtlil $(SYMBOLS_RESULTS)/1_2_yosys.v \
	    $(SYMBOLS_RESULTS)/1_2_yosys.sdc \
	  -- $(SYMBOLS_ORFS) VERILOG_FILES="$(SYMBOLS_RTL)" $(SYMBOLS_RESULTS)/1_2_yosys.v

# ECO ON THE ROUTED DATABASE
# eco/eco_point.py finds and proves the insertion net on release 1.4.1's routed netlist, and
# symbols_refusal.tcl wires the mapped function from spare cells there and routes the touched nets.
SYMBOLS_ENV = NRUTX_ECO_BASE=$(SYMBOLS_BASE) NRUTX_ECO_POINT=$(SYMBOLS_RESULTS)/eco_point.tcl \
  NRUTX_ECO_MAPPING=$(ROOT)/eco/symbols_refusal/mapping.txt

symbols-refusal: symbols-refusal-synth eco
	+$(SYMBOLS_STAGE) --record $(SYMBOLS_RESULTS)/stage_eco.json \
	  --inputs $(SYMBOLS_BASE)/6_final.odb $(SYMBOLS_BASE)/6_final.sdc $(SYMBOLS_BASE)/6_final.spef \
	    $(SYMBOLS_BASE)/6_final.v $(SYMBOLS_BASE)/nrutx_scan_chains.txt $(SYMBOLS_RESULTS)/1_2_yosys.v \
	    eco/eco_point.py eco/symbols_refusal/mapping.txt eco/symbols_refusal/symbols_refusal.tcl \
	    eco/symbols_refusal/symbols_refusal.mk flow/config.mk flow/backend.mk \
	    flow/backend/final_pre.tcl flow/backend/final_post.tcl flow/backend/report.tcl \
	  --outputs $(SYMBOLS_RESULTS)/6_1_fill.odb $(SYMBOLS_RESULTS)/6_final.odb \
	    $(SYMBOLS_RESULTS)/6_final.sdc $(SYMBOLS_RESULTS)/6_final.spef $(SYMBOLS_RESULTS)/6_final.v \
	    $(SYMBOLS_RESULTS)/6_final.gds $(SYMBOLS_RESULTS)/nrutx_scan_chains.txt \
	    $(SYMBOLS_RESULTS)/nrutx_spares_used.txt \
	  -- 'set -e -o pipefail; mkdir -p $(SYMBOLS_LOGS); \
	    $(PYTHON) eco/eco_point.py $(SYMBOLS_BASE)/6_final.v $(SYMBOLS_RESULTS)/1_2_yosys.v \
	      eco/symbols_refusal/mapping.txt --out $(SYMBOLS_RESULTS)/eco_point.tcl | tee $(SYMBOLS_LOGS)/6_0_eco_point.log; \
	    $(SYMBOLS_ENV) $(SYMBOLS_ORFS) RUN_SCRIPT=$(ROOT)/eco/symbols_refusal/symbols_refusal.tcl \
	      RUN_LOG_NAME_STEM=6_0_symbols_refusal run; \
	    grep -q "symbols_refusal: 0 violations left by the router" $(SYMBOLS_LOGS)/6_0_symbols_refusal.log; \
	    cp $(SYMBOLS_RESULTS)/6_1_fill.sdc $(SYMBOLS_RESULTS)/6_final.sdc; \
	    $(SYMBOLS_ORFS) do-6_report do-gds'

# HAND-OFF VIEWS
# Release 1.5's views come from the ECO's database, into build/views, with the spare list marking
# the used spares and the list of used spares beside it. Release 1.4.1's go to build/views_1.4.1.
SYMBOLS_VIEWS := $(ROOT)/build/views

symbols-refusal-views: symbols-refusal
	+$(SYMBOLS_STAGE) --record $(ROOT)/build/stage_views_symbols_refusal.json \
	  --inputs $(addprefix $(SYMBOLS_RESULTS)/6_final.,odb spef gds v) $(SYMBOLS_RESULTS)/nrutx_spares_used.txt \
	    flow/views.mk flow/config.mk flow/geometry.tcl flow/backend/views_physical.tcl flow/backend/views_spares.tcl \
	    flow/backend/views_liberty.tcl constraints/nrutx_full.sdc constraints/nrutx_eco.sdc constraints/nrutx_shift.sdc \
	    constraints/nrutx_common.tcl /opt/signoff/sdc.tcl eco/symbols_refusal/symbols_refusal.mk \
	  --outputs $(SYMBOLS_VIEWS)/nrutx.lef $(SYMBOLS_VIEWS)/nrutx.v $(SYMBOLS_VIEWS)/nrutx_spares.txt \
	    $(SYMBOLS_VIEWS)/nrutx_spares_used.txt \
	  -- 'set -e; rm -rf $(SYMBOLS_VIEWS); \
	    $(SYMBOLS_ORFS) NRUTX_VIEWS=$(SYMBOLS_VIEWS) NRUTX_SPARES_USED=$(SYMBOLS_RESULTS)/nrutx_spares_used.txt nrutx-views; \
	    cp $(SYMBOLS_RESULTS)/nrutx_spares_used.txt $(SYMBOLS_VIEWS)/'

# OWN CHECKS AND PATHS
# The own checks of a routed database, with the spare report judging the used spares against
# their list, and the worst paths through the used spares.
SYMBOLS_OWN := build/own/symbols_refusal

symbols-refusal-checks:
	$(MAKE) -k final-checks FINAL_DIR=$(SYMBOLS_RESULTS) OWN_DIR=$(SYMBOLS_OWN) \
	  NRUTX_SPARES_USED=$(SYMBOLS_RESULTS)/nrutx_spares_used.txt
	$(MAKE) report-paths NRUTX_DB=$(SYMBOLS_RESULTS)/6_final.odb NRUTX_PATHS=$(ROOT)/build/report_paths/symbols_refusal \
	  NRUTX_PATH_CELLS="$$(awk '!/^#/ {print $$1}' $(SYMBOLS_RESULTS)/nrutx_spares_used.txt | tr '\n' ' ')"

# CI
ci-symbols-refusal-bench: symbols-refusal-copy
	signoff run $(SYMBOLS_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/ci-symbols-refusal-bench
