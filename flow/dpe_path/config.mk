# dpe_path partition on ORFS, asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PATH_FLOW_DIR := $(PROJECT_DIR)/flow/dpe_path
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = dpe_path
export DESIGN_NICKNAME = dpe_path
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dpe_pkg.sv \
                       $(PROJECT_DIR)/rtl/dpe_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/dpe_sram.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/dpe_path*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/dpe_path_func.sdc
# the flow unsets SDC_FILE after synthesis, and the tree step reads it again
export DPE_PATH_SDC = $(SDC_FILE)

# memories
FAKERAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(FAKERAM_LEF)
export ADDITIONAL_LIBS = $(FAKERAM_LIB)

# libraries and corners
# LVT comes first, so flops, clock buffers and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export POST_SYNTH_TCL = $(PATH_FLOW_DIR)/test_pins.tcl

# floorplan
# 53.5% of the die with the final cells and the six macros (7,049 um2 in
# run c2-clean), under the die-area goal of 13,350 um2. The height is
# 120.96 um, a multiple of 8.64 um (rows and the 192 nm M4/M6 grid), and
# the width 108.864 um, a multiple of 1.728 um, which keeps the site,
# M1/M3, M5 and M7 grids in copies mirrored about Y. At 1.11:1 the east
# pin edge is 8.64 um longer than before, and the top comes to about 1.31:1.
export DIE_AREA = 0 0 108.864 120.96
export CORE_AREA = 1.08 1.08 107.784 119.88
# every third M6 track left to the top
export RESERVE_M6_TRACKS = 1
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(PATH_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PATH_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PATH_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PATH_FLOW_DIR)/pdn_straps.tcl
export LAYER_PARASITICS_FILE = $(PATH_FLOW_DIR)/layer_rc.tcl

# routing layers
# The clock range binds only clock nets that drive no register: the trunk
# and the tree builder's upper levels. Leaf nets take the signal range.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CLOCK_CHAINS = clk 4

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PATH_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(PATH_FLOW_DIR)/repair.tcl
# Hold margin in ps: flat timing across the hierarchy reads hold inside a block 4 to 6 ps worse.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(PATH_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(PATH_FLOW_DIR)/clock_finish.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# global route
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/global_route_repair.tcl
