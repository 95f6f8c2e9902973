# Jute-RSG flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_LIB := $(PROJECT_DIR)/flow/lib
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = jute_rsg
export DESIGN_NICKNAME = jute_rsg

# Sources
# Take the file list from design.json when it exists, else every file in rtl/.
LANES ?= 2
DESIGN_JSON := $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
else
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/jute_rsg_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# SRAM macro
# fakeram_256x64 has no GDS in the platform, which GDS_ALLOW_EMPTY there already covers.
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded because the port
# drivers of the constraints are RVT cells and because it serves hold buffers and slack-rich logic.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/setup.tcl

# Synthesis
# Unpacked arrays become flip-flops before Yosys optimizes memories, so that every
# register keeps the name of its RTL bit (flow/lib/map_memories.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/map_memories.tcl
# The stock adder map (FAx1, HAxp5) builds slow ripple adders, so it is left empty, and
# the generic ABC pass is skipped in favour of the final mapping against the libraries.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# Modules of 3,000 NAND2 equivalents and more keep their boundaries (lanes, butterfly, shaper),
# which keeps register names and helps timing. Smaller helpers, the adder trees among them,
# are flattened into their parents, so that constant operands propagate instead of feeding
# tie cells: at 1,000 the trees kept 2,000 tied inputs and 8% more cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 3000
# Constants and unused outputs are propagated across the kept boundaries. Without it the
# word counters kept the logic of their tied split and advance_single inputs, which timing
# analysis holds constant and repair_design therefore never buffers (run 010: 504 ps of
# slew on one such net at SS).
export SYNTH_OPT_HIER = 1

# Floorplan
# The outline comes from flow.mk (DIE_AREA, CORE_AREA); the rest is found by query.
export MACRO_PLACEMENT_TCL = $(FLOW_LIB)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_LIB)/pins.tcl
export TAPCELL_TCL = $(FLOW_LIB)/taps.tcl
export PDN_TCL = $(FLOW_LIB)/power.tcl
export POST_PDN_TCL = $(FLOW_LIB)/supply_check.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export PLACE_DENSITY = 0.60

# Scan and register slicing
# Each hook is taken only when its script exists.
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_SCRIPTS)/scan_replace.tcl)
export PRE_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_SCRIPTS)/slice_registers.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/global_place.tcl

# Routing layers
# Signals stay on M1 to M7; M8 and M9 carry the power mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing repair
# Slew is repaired with a margin of 10%: in run 008 a BUFx24 from placement repair drove
# 158 loads at 330 ps at the fast corner, over the library's 320 ps, with no margin.
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The stock repair after the tree is skipped, because the port budgets count from the built
# tree and need the constraints read again first. post_cts.tcl does that and then repairs.
export PRE_CTS_TCL = $(FLOW_LIB)/clock.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_SDC = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finish
export POST_FINAL_REPORT_TCL = $(FLOW_LIB)/final_report.tcl
