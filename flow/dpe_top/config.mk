# dpe_top on OpenROAD-flow-scripts, asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DPE_TOP_FLOW = $(PROJECT_ROOT)/flow/dpe_top
export DPE_TOP_VIEWS = $(PROJECT_ROOT)/build/dpe_top/views

export DESIGN_NAME = dpe_top
export DESIGN_NICKNAME = dpe_top
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = dpe_path
export SDC_FILE = $(PROJECT_ROOT)/constraints/dpe_top_func.sdc
# the flow unsets SDC_FILE after synthesis, and the tree step reads it again
export DPE_TOP_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(DPE_TOP_FLOW)/test_pins.tcl

# partition and line-buffer views
# Until the partition has a placed database, a placeholder abstract of its
# size and pins stands in, with no timing view.
ifneq ($(wildcard $(DPE_TOP_VIEWS)/dpe_path.lef),)
export PARTITION_LEF = $(DPE_TOP_VIEWS)/dpe_path.lef
export PARTITION_SLOW_LIB = $(DPE_TOP_VIEWS)/dpe_path_slow.lib
export PARTITION_FAST_LIB = $(DPE_TOP_VIEWS)/dpe_path_fast.lib
else
export PARTITION_LEF = $(DPE_TOP_VIEWS)/dpe_path_stub.lef
endif
export RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(RAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB)
# the routed partition's layout goes into the top's GDS; the line-buffer
# macros stay empty cells (the platform's GDS_ALLOW_EMPTY)
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/dpe_path/results/asap7/dpe_path/base/6_final.gds

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(PARTITION_FAST_LIB)

# Floorplan: an 8.208 um strip, two stacked partitions and an 8.856 um
# channel on each side of a 103.68 um spine. The die follows the partition
# outline: two partitions and the channel tall, the strip, two partitions and
# the spine wide, which with the 108.864 x 120.96 um partition gives
# 329.616 x 250.776 um (1.31:1) and 52% in the spine with run c2-clean's
# cells. The channel is 328 fin pitches of 27 nm and 24 nm modulo 192 nm,
# so the north copies, flipped about X, stay on the fin grid and on the
# top's M4 and M6 tracks. The core starts one row in, so the edge rails
# stay inside the die.
export DPE_WEST_STRIP = 8.208
export DPE_CHANNEL = 8.856
export DPE_SPINE = 103.68
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_LEF))
DIE_WIDTH := $(shell echo $(PARTITION_SIZE) | awk '{printf "%.3f", $(DPE_WEST_STRIP) + 2 * $$1 + $(DPE_SPINE)}')
DIE_HEIGHT := $(shell echo $(PARTITION_SIZE) | awk '{printf "%.3f", 2 * $$2 + $(DPE_CHANNEL)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0.27 $(DIE_WIDTH) $(shell awk 'BEGIN {printf "%.3f", $(DIE_HEIGHT) - 0.27}')
export FOOTPRINT_TCL = $(DPE_TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DPE_TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DPE_TOP_FLOW)/keepouts.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(DPE_TOP_FLOW)/pdn.tcl
export PRE_DETAIL_PLACE_TCL = $(DPE_TOP_FLOW)/repeater_channel.tcl
export POST_DETAIL_PLACE_TCL = $(DPE_TOP_FLOW)/after_legalize.tcl
export LAYER_PARASITICS_FILE = $(DPE_TOP_FLOW)/layer_rc.tcl

# routing layers: signals M2 to M7, supplies up to M9
# The clock range binds only clock nets that drive no register: the trunk
# and the tree builder's upper levels. Leaf nets take the signal range.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# scan: one chain for the APB domain, sixteen for the core; synchronizers
# and the asynchronous-reset flops behind them stay out of the chains
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CLOCK_CHAINS = clk 16 pclk 1
export SCAN_EXCLUDE = *sync.*
# Chains 0 to 15 pass a partition's chain first, then a lockup latch.
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export TNS_END_PERCENT = 100
# Hold margin in ps: flat timing across the hierarchy reads hold 4 to 6 ps
# worse than the top alone.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree
# The top's registers are aimed at the middle of the partitions' own tree
# latencies (min to max clock-tree path of the slow view).
export PRE_CTS_TCL = $(DPE_TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(DPE_TOP_FLOW)/clock_finish.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_LATENCY_POINT = 0.5

# global route: slew repair at the routed estimate, then hold
export POST_GLOBAL_ROUTE_TCL = $(DPE_TOP_FLOW)/global_route_repair.tcl

# ahead of detailed routing: trunk nets that the global router took below
# the clock layers get guides on M6-M7
export PRE_DETAIL_ROUTE_TCL = $(DPE_TOP_FLOW)/trunk_reroute.tcl

# final report: each port's net named after the port, and the supply pins
# on the M9 straps in place of the grid's edge pins
export PRE_FINAL_REPORT_TCL = $(DPE_TOP_FLOW)/final_report.tcl
