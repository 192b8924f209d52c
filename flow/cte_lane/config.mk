# ORFS settings for the cte_lane partition

export DESIGN_NAME = cte_lane
export DESIGN_NICKNAME = cte_lane
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_FLOW_DIR = $(PROJECT_DIR)/flow/cte_lane
export COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common
export LANE_CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export NUM_CORES = 4
export OR_SEED = 1

# Inputs
LANE_VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/cte_lane*.sv)) \
                      $(sort $(wildcard $(PROJECT_DIR)/rtl/cte_cordic*.sv)) \
                      $(PROJECT_DIR)/rtl/cte_sram_bank.sv \
                      $(PROJECT_DIR)/rtl/cte_clock_gate.sv
export VERILOG_FILES = $(LANE_VERILOG_FILES)
LANE_SDC ?= $(LANE_FLOW_DIR)/flow.sdc
export SDC_FILE = $(LANE_SDC)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# Corners, both repaired; synthesis maps at the slow one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# ABC's area script gives faster logic than its speed script on this kit.
# The buffers ABC adds are removed at the floorplan, so cell counts leave
# them out.
export SYNTH_HDL_FRONTEND = slang
CORDIC_ITERATIONS ?=
ifneq ($(CORDIC_ITERATIONS),)
export SYNTH_SLANG_ARGS += -DCTE_CORDIC_ITERATIONS=$(CORDIC_ITERATIONS)
endif
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Outline frozen with the RTL: 1701.12 x 1065.96 um, derived in the plan from
# the frozen scan netlist at 53% of the placeable area (52.5% on whole rows).
# The margins hold the outer halos and the pin shapes.
export LANE_DIE_AREA = 0 0 1701.12 1065.96
export LANE_CORE_AREA = 10.08 11.34 1691.04 1054.62
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan_post.tcl
# The pin script stands in the footprint hook, so the flow places no pins of
# its own later; the platform's pad views are not needed for that.
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macro_check.tcl
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
