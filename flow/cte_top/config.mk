# cte_top in ORFS: four hardened lanes, the top's own logic in a north and a south strip
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = cte_top
export DESIGN_NICKNAME = cte_top

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/cte_top
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common
export NUM_CORES = 4

# Lane views
TOP_LANE_VIEWS ?= $(PROJECT_ROOT)/build/cte_lane/abstract
# The abstract with antenna values at the lane's pins, written by lane_lef.tcl
export TOP_LANE_LEF ?= $(PROJECT_ROOT)/build/cte_top/lane/cte_lane.lef
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_VIEWS)/cte_lane_slow.lib
export ADDITIONAL_SLOW_LIBS = $(TOP_LANE_VIEWS)/cte_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(TOP_LANE_VIEWS)/cte_lane_fast.lib
TOP_LANE_GDS ?= $(PROJECT_ROOT)/build/cte_lane/eco/6_final.gds
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The lane's sources stay out, so cte_lane is the black box from its Liberty.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/cte_top*.sv)) \
           $(PROJECT_ROOT)/rtl/cte_sync.sv $(PROJECT_ROOT)/rtl/cte_reset_sync.sv \
           $(PROJECT_ROOT)/rtl/cte_clock_gate.sv
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_FLOW_DIR)/cte_top.sdc
export TOP_SDC = $(TOP_FLOW_DIR)/cte_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000
# The speed script gave shorter adders than the area script, which mattered
# once the adders' inputs came from lanes 1.7 mm apart.
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The south strip is sized by its bus cut east of the east lane's pins. The
# north strip carries the same cut and about two thirds of the top's cells,
# whose own wiring and clock tree overflowed Metal3 in its middle at 260 um,
# and still at 320 um with the lane's own abstract.
export TOP_NORTH_STRIP_HEIGHT = 360
export TOP_SOUTH_STRIP_HEIGHT = 260
export TOP_CHANNEL_WIDTH = 50
export TOP_ASPECT = 1.3
export TOP_LANE_HALO = 10
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_post.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4

# Placement
export PLACE_DENSITY = 0.55
export TOP_NORTH_UNITS = u_adder_north u_adder_final u_detector u_noise_floor u_apb u_control
export TOP_SOUTH_UNITS = u_adder_south
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/strips.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_INCREMENTAL_REPAIR = 1

include $(TOP_FLOW_DIR)/backend.mk
