# cte_lane flow targets, included by the top Makefile
# Each stage keeps its database under build/cte_lane/results and reruns when
# its own inputs or an earlier stage change.

LANE_FLOW := flow/cte_lane
LANE_BUILD := $(CURDIR)/build/cte_lane
LANE_RESULTS := $(LANE_BUILD)/results
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_ABSTRACT := $(LANE_BUILD)/abstract

# ORFS for the lane: every run uses 4 threads and writes under build/cte_lane
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/config.mk NUM_CORES=4 \
  WORK_HOME=$(LANE_BUILD) RESULTS_DIR=$(LANE_RESULTS) LOG_DIR=$(LANE_BUILD)/logs \
  REPORTS_DIR=$(LANE_REPORTS) OBJECTS_DIR=$(LANE_BUILD)/objects \
  $(if $(CORDIC_ITERATIONS),CORDIC_ITERATIONS=$(CORDIC_ITERATIONS)) \
  $(if $(LANE_SDC),LANE_SDC=$(abspath $(LANE_SDC)))

# An own script in an ORFS session, with the lane's settings in its environment
lane_run = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

LANE_RTL := $(sort $(wildcard rtl/cte_lane*.sv rtl/cte_cordic*.sv)) rtl/cte_sram_bank.sv rtl/cte_clock_gate.sv
LANE_SDCS := constraints/cte_lane_func.sdc constraints/cte_lane_shift.sdc $(LANE_FLOW)/flow.sdc
LANE_COMMON := flow/common/checks.tcl flow/common/scan.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl

# Synthesis settings given on the command line rerun synthesis when they change
LANE_SETTINGS := $(LANE_BUILD)/synth.settings
LANE_SETTINGS_NOW := CORDIC_ITERATIONS=$(CORDIC_ITERATIONS) LANE_SDC=$(LANE_SDC)
ifneq ($(LANE_SETTINGS_NOW),$(shell cat $(LANE_SETTINGS) 2>/dev/null))
$(shell mkdir -p $(LANE_BUILD) && echo '$(LANE_SETTINGS_NOW)' > $(LANE_SETTINGS))
endif

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-abstract lane-cells lane-clean

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-gpl: $(LANE_RESULTS)/3_3_place_gp.odb
lane-place: $(LANE_RESULTS)/3_place.odb $(LANE_REPORTS)/place_slow.rpt $(LANE_REPORTS)/place_fast.rpt $(LANE_BUILD)/cte_lane_placed.png
lane-abstract: $(LANE_ABSTRACT)/cte_lane.lef $(LANE_ABSTRACT)/cte_lane_slow.lib $(LANE_ABSTRACT)/cte_lane_fast.lib

# Synthesis, then every SDC name checked against the netlist
$(LANE_RESULTS)/1_synth.odb: $(LANE_RTL) $(LANE_SDCS) $(LANE_SDC) $(LANE_SETTINGS) $(LANE_FLOW)/config.mk $(LANE_FLOW)/sdc_check.tcl flow/common/checks.tcl
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.v
	scripts/lane_cells.sh $(LANE_RESULTS)/1_2_yosys.v
	$(call lane_run,$(LANE_FLOW)/sdc_check.tcl,1_3_sdc_check)

# Floorplan: scan flops, outline, SRAMs, pins, grid
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_COMMON) \
    $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/floorplan_post.tcl \
    $(LANE_FLOW)/macro_check.tcl $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/pdn_check.tcl
	$(LANE_ORFS) do-floorplan

# Global placement and scan stitching
$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_FLOW)/scan_stitch.tcl
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair, detailed placement and setup repair
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_FLOW)/place_repair.tcl flow/common/estimates.tcl
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing, one corner a session
$(LANE_REPORTS)/place_%.rpt: $(LANE_RESULTS)/3_place.odb $(LANE_FLOW)/report_place.tcl flow/common/estimates.tcl
	LANE_CORNER=$* LANE_REPORT=$@ $(call lane_run,$(LANE_FLOW)/report_place.tcl,3_7_report_$*)

$(LANE_BUILD)/cte_lane_placed.png: $(LANE_RESULTS)/3_place.odb flow/common/save_image.tcl flow/common/layout_image.py
	LANE_IMAGE=$@ LANE_ODB=$< $(call lane_run,flow/common/save_image.tcl,3_8_image)
	test -s $@

# Abstract for the top: a LEF and one timing view a session and corner.
# LANE_ABSTRACT_STAGE=2_floorplan gives an early one with the final outline and pins.
LANE_ABSTRACT_STAGE ?= 3_place
$(LANE_ABSTRACT)/cte_lane_%.lib: $(LANE_RESULTS)/$(LANE_ABSTRACT_STAGE).odb $(LANE_FLOW)/abstract.tcl $(LANE_FLOW)/abstract.sdc constraints/cte_lane_func.sdc
	mkdir -p $(LANE_ABSTRACT)
	LANE_CORNER=$* LANE_ODB=$< LANE_ABSTRACT_DIR=$(LANE_ABSTRACT) \
	  $(call lane_run,$(LANE_FLOW)/abstract.tcl,7_abstract_$*)

$(LANE_ABSTRACT)/cte_lane.lef: $(LANE_ABSTRACT)/cte_lane_slow.lib

# Logic cells of the last synthesis, without buffers and ties
lane-cells:
	scripts/lane_cells.sh $(LANE_RESULTS)/1_2_yosys.v

lane-clean:
	rm -rf $(LANE_BUILD)
