# Funen-FXD flow settings

FXD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FXD_FLOW := $(FXD_ROOT)/flow
export FXD_FLOW
DESIGN_JSON ?= $(FXD_ROOT)/design.json

export DESIGN_NAME = fxd
export DESIGN_NICKNAME = fxd
export PLATFORM = asap7

# Sources, from the file list of the design description
FXD_SOURCES := $(shell python3 -c "import json, os; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(f if os.path.isabs(f) else os.path.join('$(FXD_ROOT)', f) for f in d['files']))")
export VERILOG_FILES = $(FXD_SOURCES)
export SDC_FILE = $(FXD_ROOT)/constraints/fxd_func.sdc
export SYNTH_HDL_FRONTEND = slang
# Keep state registers in their RTL encoding, so that the netlist matches the RTL register by register
export SYNTH_ARGS = -nofsm

# SRAM macros
FXD_MACROS = fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(FXD_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FXD_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Reports
# The stock metrics report of each stage takes minutes here; the hooks and the sign-off run give the figures.
export SKIP_REPORT_METRICS = 1

# Synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export FXD_SLVT_MAX_PCT = 28

# Corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Floorplan
export FXD_UTILIZATION = 53
export FXD_ASPECT = 1.6
export FXD_CORE_MARGIN = 2.16
# Core width and height in um, fixed at RTL freeze from the trial synthesis at 53% and 1.6:1
export FXD_CORE_SIZE = 242.784 151.200
export PRE_FLOORPLAN_TCL = $(FXD_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(FXD_FLOW)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FXD_FLOW)/macros.tcl
export TAPCELL_TCL = $(FXD_FLOW)/tapcell.tcl
export PDN_TCL = $(FXD_FLOW)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FXD_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FXD_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FXD_FLOW)/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL = $(FXD_FLOW)/supplies.tcl
export PRE_RESIZE_TCL = $(FXD_FLOW)/wire_rc.tcl
export POST_RESIZE_TCL = $(FXD_FLOW)/supplies.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FXD_FLOW)/wire_rc.tcl
export POST_DETAIL_PLACE_TCL = $(FXD_FLOW)/supplies.tcl
export FXD_SCAN_CHAIN_LENGTH = 600
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.58

# Clock tree
# The tree is built without repair; the hook reads the constraints again once the tree exists, so that the port
# budgets follow it, and then repairs setup and hold at both corners.
export FXD_FLOW_SDC = $(FXD_ROOT)/constraints/fxd_func.sdc
export PRE_CTS_TCL = $(FXD_FLOW)/cts_pre.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FXD_FLOW)/route_global.tcl
export POST_CTS_TCL = $(FXD_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Balance the tree bottom up with delay chains at the tree, on placement parasitics (runs/r07-clock-tree-probes.rst,
# side run E)
export FXD_CLOCK_BALANCE = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FXD_FLOW)/fastroute.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FXD_FLOW)/layer_rc.tcl
