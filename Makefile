# nrutx: RTL to GDS on OpenROAD-flow-scripts, checked by the signoff command.
SHELL        := /bin/bash
ROOT         := $(abspath .)
CONFIG       := signoff/nrutx.toml
SIGNOFF_OUT  := build/signoff
PYTHON       ?= python3

include flow/Makefile.inc

PLACED_ODB   := $(NRUTX_RESULT_DIR)/3_place.odb

.PHONY: test unit rtl-checks ci-bench ci-flow early model cases signoff own-checks own-tests check-views test-check-views \
  check-latency check-reset check-modeswitch check-scan report-physical report-physical-final report-paths \
  report-hold-cells report-spares test-flop-copies

# CI
# The flow comes first because it is the longest chain, and under make -j the other checks run beside it.
test: ci-flow ci-bench rtl-checks unit model check-views test-check-views test-flop-copies

unit:
	set -e; for script in tests/unit/*/run.sh; do sh $$script; done

rtl-checks: check-latency check-reset check-modeswitch

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci-bench

ci-flow: place
	$(MAKE) early check-floorplan test-check-floorplan

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# HAND-OFF VIEWS
# Every signal pin of the committed Liberty views has a timing arc, or a reason in the script.
check-views:
	scripts/check_views_arcs views

test-check-views:
	tests/own/test_views_arcs.sh views

# The synthesis merge of flip-flop copies (flow/synth_flop_copies.tcl) on a small design, and its
# stops on two broken inputs.
test-flop-copies:
	tests/flow/flop_copies/run.sh

# REFERENCE MODEL
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

# OWN CHECKS
# Sign-off runs them on the routed database, which make views has written by then. FINAL_DIR and
# OWN_DIR choose the database and the report folders.
FINAL_DIR     ?= $(NRUTX_ECO_DIR)
OWN_DIR       ?= build/own
FINAL_ODB     := $(FINAL_DIR)/6_final.odb
FINAL_NETLIST := $(FINAL_DIR)/6_final.v
FINAL_SPEF    := $(FINAL_DIR)/6_final.spef

.PHONY: check-reset-netlist check-modeswitch-netlist check-scan-placed check-sr-select final-checks

own-checks: check-latency check-reset check-modeswitch report-physical final-checks

# The checks of a routed database
final-checks: check-reset-netlist check-modeswitch-netlist check-scan report-physical-final report-hold-cells \
  check-sr-select report-spares

check-latency:
	scripts/check_decision_latency

check-reset:
	scripts/check_reset_xstate

check-reset-netlist:
	scripts/check_reset_xstate --netlist $(FINAL_NETLIST) --build $(OWN_DIR)/reset_xstate_netlist

check-modeswitch:
	scripts/check_modeswitch

check-modeswitch-netlist:
	scripts/check_modeswitch --odb $(FINAL_ODB) --spef $(FINAL_SPEF) --netlist $(FINAL_NETLIST) \
	  --build $(OWN_DIR)/modeswitch_netlist

check-scan:
	scripts/check_scan_shift --odb $(FINAL_ODB) --build $(OWN_DIR)/scan_shift

# signoff's crossing search loses sr_enable into select_eco and the run synchronizers wherever the
# clock switch's held enable pins sit on the register's own net, so these paths are checked here.
check-sr-select:
	set -o pipefail; mkdir -p $(OWN_DIR); NRUTX_DB=$(FINAL_ODB) \
	  openroad -no_init -no_splash -exit scripts/check_sr_select.tcl | tee $(OWN_DIR)/sr_select.txt

check-scan-placed:
	scripts/check_scan_shift --odb $(PLACED_ODB) --build build/own/scan_shift_placed

report-physical:
	NRUTX_DB=$(PLACED_ODB) openroad -no_init -no_splash -exit scripts/report_physical.tcl

report-physical-final:
	set -o pipefail; mkdir -p $(OWN_DIR); NRUTX_DB=$(FINAL_ODB) NRUTX_REQUIRE_TREE=1 \
	  openroad -no_init -no_splash -exit scripts/report_physical.tcl | tee $(OWN_DIR)/report_physical.txt

# Hold cells of the final database by class, against release 1.3's bounds: at most 3,000 in all,
# and at most 1,000 in strings that end at a scan input.
HOLD_CELLS_MAX      := 3000
HOLD_CELLS_SCAN_MAX := 1000

report-hold-cells:
	set -o pipefail; mkdir -p $(OWN_DIR); NRUTX_DB=$(FINAL_ODB) NRUTX_HOLD_MAX=$(HOLD_CELLS_MAX) \
	  NRUTX_HOLD_SCAN_MAX=$(HOLD_CELLS_SCAN_MAX) openroad -no_init -no_splash -exit scripts/report_hold_cells.tcl \
	  | tee $(OWN_DIR)/hold_cells.txt

# Spare clusters of the final database: area share, reach, completeness and their ties.
report-spares:
	set -o pipefail; mkdir -p $(OWN_DIR); NRUTX_DB=$(FINAL_ODB) \
	  openroad -no_init -no_splash -exit scripts/report_spares.tcl | tee $(OWN_DIR)/report_spares.txt

# Worst paths by group in each mode at SS, for the run records, in build/report_paths/.
NRUTX_DB ?= $(FINAL_ODB)

report-paths:
	NRUTX_DB=$(NRUTX_DB) $(if $(NRUTX_PATHS),NRUTX_PATHS=$(NRUTX_PATHS)) \
	  $(if $(NRUTX_PATH_CELLS),NRUTX_PATH_CELLS="$(NRUTX_PATH_CELLS)") openroad -no_init -no_splash -exit scripts/report_paths.tcl

own-tests:
	tests/own/test_decision_latency.sh
	tests/own/test_reset_xstate.sh $(FINAL_NETLIST)
	tests/own/test_modeswitch.sh $(FINAL_ODB)
	tests/own/test_scan_shift.sh
	tests/own/test_report_physical.sh $(PLACED_ODB)
	tests/own/test_hold_cells.sh $(FINAL_ODB) $(PLACED_ODB)
	tests/own/test_spares.sh $(FINAL_ODB)
	tests/own/test_views_arcs.sh views

# SIGN-OFF
# The whole flow to GDS and the views, the project's own checks on the routed database, then every
# check of signoff. SIGNOFF_ARGS=--record adds the run's rows to runs/signoff.csv.
signoff: views
	status=0; \
	$(MAKE) -k own-checks report-paths || status=1; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status
