export NRUTX_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export NRUTX_FLOW     := $(NRUTX_ROOT)/flow

# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = nrutx
export DESIGN_NICKNAME = nrutx

# The file list lives in design.json so that the flow and sign-off read the same sources.
# It is read once (:=), because an exported ?= variable would run python at every reference.
NRUTX_JSON            := $(NRUTX_ROOT)/design.json
NRUTX_LIST             = python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))[sys.argv[3]] or []))'
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES  := $(shell $(NRUTX_LIST) $(NRUTX_JSON) $(NRUTX_ROOT) files)
endif
ifeq ($(origin VERILOG_INCLUDE_DIRS),undefined)
export VERILOG_INCLUDE_DIRS := $(shell $(NRUTX_LIST) $(NRUTX_JSON) $(NRUTX_ROOT) inc)
endif
export SDC_FILE       ?= $(NRUTX_ROOT)/constraints/nrutx_flow.sdc

export NUM_CORES       = 8

# Stage reports stop on report_checks where an input selects the clock ahead of its reference pin,
# so timing is reported by place_timing.tcl instead.
export SKIP_REPORT_METRICS = 1

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# The kit's full-adder map and Yosys' own ABC pass make slow multipliers at 1 GHz, so both are
# off and ORFS maps once, with its speed script.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
# FSM recoding stays off: signoff's rtl comparison could not pair the recoded state registers
# of the Gold generator, the clock switch and the FIFO writer (135 registers differed in r06).
export SYNTH_ARGS      = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
# Function names lose the checkout path as soon as the sources are read (flow/synth_names.tcl).
export SYNTH_CANONICALIZE_TCL = $(NRUTX_FLOW)/synth_names.tcl
# The stock script runs inside flow/synth.tcl, which then merges the flip-flop copies that the
# memory pass leaves without an RTL name into their named twins.
export SYNTH_SCRIPT    = $(NRUTX_FLOW)/synth.tcl

# CORNERS
# The fakeram views are typical only, so both corners read the same file.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Die and core come from the synthesized area in floorplan_size.tcl.
export NRUTX_UTILIZATION = 54
# Outline frozen with the RTL: 244.600 x 195.680 um, which the synthesized area fills to 54.0% (run r03).
export NRUTX_HEIGHT      = 195.680
export NRUTX_ASPECT      = 1.25
export NRUTX_NOTCH_WIDTH = 0.35
export NRUTX_NOTCH_HEIGHT = 0.40
export NRUTX_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL   = $(NRUTX_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL  = $(NRUTX_FLOW)/floorplan.tcl
export IO_CONSTRAINTS      = $(NRUTX_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(NRUTX_FLOW)/macros.tcl
export PDN_TCL             = $(NRUTX_FLOW)/pdn.tcl
# Spare clusters go in as fixed cells once the grid stands, so that placement works round them.
export POST_PDN_TCL        = $(NRUTX_FLOW)/spares.tcl
export MACRO_ROWS_HALO_X   = 1.08        # rows stop 20 sites beside a macro
export MACRO_ROWS_HALO_Y   = 0.54        # and two rows above and below it

# PLACEMENT
export PLACE_DENSITY       = 0.62
export POST_GLOBAL_PLACE_TCL = $(NRUTX_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(NRUTX_FLOW)/supply_connect.tcl
# Repair aims 20% under each slew limit: run r06's estimates let 34 scan enable pins end up
# to 0.376 ns against 0.32 ns once routed.
export SLEW_MARGIN         = 20
export NRUTX_SCAN_CHAINS   = 8

# ROUTING
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# STAGE INPUTS
# ORFS tracks the netlist, the SDC and the kit files only, so the project's own files are added to
# the step that reads them. Every file named here is compared by content (flow/stages.py).
NRUTX_RESULTS      = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
NRUTX_LOGS         = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
NRUTX_CONSTRAINTS  = $(SDC_FILE) $(NRUTX_ROOT)/constraints/nrutx_common.tcl /opt/signoff/sdc.tcl
$(NRUTX_RESULTS)/1_1_yosys_canonicalize.rtlil: $(NRUTX_FLOW)/config.mk $(NRUTX_FLOW)/synth_names.tcl $(NRUTX_CONSTRAINTS)
$(NRUTX_RESULTS)/1_2_yosys.v: $(NRUTX_FLOW)/synth.tcl $(NRUTX_FLOW)/synth_flop_copies.tcl
$(NRUTX_RESULTS)/2_1_floorplan.odb: $(NRUTX_FLOW)/floorplan_size.tcl $(NRUTX_FLOW)/floorplan.tcl \
  $(NRUTX_FLOW)/geometry.tcl $(NRUTX_FLOW)/pins.tcl $(NRUTX_FLOW)/scan_swap.tcl $(NRUTX_FLOW)/config.mk \
  $(NRUTX_FLOW)/backend.mk
$(NRUTX_RESULTS)/2_2_floorplan_macro.odb: $(NRUTX_FLOW)/macros.tcl
$(NRUTX_RESULTS)/2_4_floorplan_pdn.odb: $(NRUTX_FLOW)/pdn.tcl $(NRUTX_FLOW)/spares.tcl
$(NRUTX_RESULTS)/3_3_place_gp.odb: $(NRUTX_FLOW)/scan_stitch.tcl
$(NRUTX_RESULTS)/3_5_place_dp.odb: $(NRUTX_FLOW)/supply_connect.tcl

# BACK END, ECO AND HAND-OFF VIEWS
include $(NRUTX_FLOW)/backend.mk
include $(NRUTX_FLOW)/eco.mk
include $(NRUTX_FLOW)/views.mk
