# cte_lane flow targets, included by the top Makefile
# Each stage keeps its database under build/cte_lane/results and reruns when
# its own inputs or an earlier stage change.

LANE_FLOW := flow/cte_lane
LANE_BUILD := $(CURDIR)/build/cte_lane
LANE_RESULTS := $(LANE_BUILD)/results
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_ABSTRACT := $(LANE_BUILD)/abstract
LANE_ECO := $(LANE_BUILD)/eco

# ORFS for the lane: every run uses 4 threads and writes under build/cte_lane.
# Stages from the clock tree on read backend.mk, which includes config.mk.
# ORFS stage targets named together have no order among themselves, so under
# make -j they ran side by side (a copy of 3_5_place_dp.odb started before the
# stage had written it); -j1 runs them in the order given.
LANE_ORFS_ARGS = -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=4 \
  WORK_HOME=$(LANE_BUILD) LOG_DIR=$(LANE_BUILD)/logs \
  REPORTS_DIR=$(LANE_REPORTS) OBJECTS_DIR=$(LANE_BUILD)/objects \
  $(if $(CORDIC_ITERATIONS),CORDIC_ITERATIONS=$(CORDIC_ITERATIONS)) \
  $(if $(LANE_SDC),LANE_SDC=$(abspath $(LANE_SDC))) \
  SPARES=$(SPARES) SPARE_PLAN=$(CURDIR)/$(LANE_FLOW)/spares.txt
LANE_ORFS = $(MAKE) $(LANE_ORFS_ARGS) RESULTS_DIR=$(LANE_RESULTS) DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/config.mk
LANE_BACKEND = $(MAKE) $(LANE_ORFS_ARGS) RESULTS_DIR=$(LANE_RESULTS) DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/backend.mk
LANE_ECO_ORFS = $(MAKE) $(LANE_ORFS_ARGS) RESULTS_DIR=$(LANE_ECO) DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/backend.mk

# An own script in an ORFS session, with the lane's settings in its environment
lane_run = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)
lane_backend_run = $(LANE_BACKEND) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

LANE_RTL := $(sort $(wildcard rtl/cte_lane*.sv rtl/cte_cordic*.sv)) rtl/cte_sram_bank.sv rtl/cte_clock_gate.sv
LANE_SDCS := constraints/cte_lane_func.sdc constraints/cte_lane_shift.sdc $(LANE_FLOW)/flow.sdc
LANE_COMMON := flow/common/checks.tcl flow/common/scan.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl

# Synthesis settings given on the command line rerun synthesis when they change
LANE_SETTINGS := $(LANE_BUILD)/synth.settings
LANE_SETTINGS_NOW := CORDIC_ITERATIONS=$(CORDIC_ITERATIONS) LANE_SDC=$(LANE_SDC)
ifneq ($(LANE_SETTINGS_NOW),$(shell cat $(LANE_SETTINGS) 2>/dev/null))
$(shell mkdir -p $(LANE_BUILD) && echo '$(LANE_SETTINGS_NOW)' > $(LANE_SETTINGS))
endif

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-route lane-final lane-eco \
        lane-abstract lane-cells lane-clean

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-gpl: $(LANE_RESULTS)/3_3_place_gp.odb
lane-place: $(LANE_RESULTS)/3_place.odb $(LANE_REPORTS)/place_slow.rpt $(LANE_REPORTS)/place_fast.rpt $(LANE_BUILD)/cte_lane_placed.png
lane-cts: $(LANE_RESULTS)/4_cts.odb $(foreach corner,slow fast typ,$(LANE_REPORTS)/cts_$(corner).rpt)
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/cte_lane_routed.png
lane-eco: $(LANE_ECO)/6_final.gds
lane-abstract: $(LANE_ABSTRACT)/cte_lane.lef $(foreach corner,slow fast typ,$(LANE_ABSTRACT)/cte_lane_$(corner).lib)
	LANE_ABSTRACT_DIR=$(LANE_ABSTRACT) $(call lane_backend_run,$(LANE_FLOW)/abstract_check.tcl,7_abstract_check)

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

# Spares on or off reruns placement. The file changes only when the value
# does, and only for a target that builds placement, so other targets run
# with the default leave it alone.
LANE_SPARES := $(LANE_BUILD)/spares.settings
$(LANE_SPARES): FORCE
	@mkdir -p $(@D)
	@echo '$(SPARES)' | cmp -s - $@ || echo '$(SPARES)' > $@

# Global placement, scan stitching and spare cells
$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_FLOW)/scan_stitch.tcl \
    $(LANE_SPARES) flow/common/spares.tcl $(LANE_FLOW)/spares.txt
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

# Clock tree: own trunk and SRAM branch, tree builder on the flop branches,
# then the constraints again, SRAM hold report, timing and hold repair
LANE_CTS_SCRIPTS := $(LANE_FLOW)/cts_pre.tcl $(LANE_FLOW)/cts_post.tcl $(LANE_FLOW)/clock_tree.tcl
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_CTS_SCRIPTS) $(LANE_FLOW)/backend.mk $(LANE_SDCS)
	$(LANE_BACKEND) do-cts

# Clock tree and timing at one corner a session
$(LANE_REPORTS)/cts_%.rpt: $(LANE_RESULTS)/4_cts.odb $(LANE_FLOW)/report_cts.tcl $(LANE_FLOW)/clock_tree.tcl
	LANE_CORNER=$* LANE_ODB=$< LANE_REPORT=$@ $(call lane_backend_run,$(LANE_FLOW)/report_cts.tcl,4_2_report_$*)

# Global route with antenna repair; judged here before detailed routing
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_FLOW)/route.mk $(LANE_FLOW)/grt_pre.tcl \
    flow/common/fastroute.tcl flow/common/make_tracks.tcl
	$(LANE_BACKEND) do-5_1_grt

# Detailed route and fill cells
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(LANE_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(LANE_BUILD)/cte_lane_routed.png: $(LANE_RESULTS)/6_final.gds flow/common/save_image.tcl flow/common/layout_image.py
	LANE_IMAGE=$@ LANE_ODB=$(LANE_RESULTS)/6_final.odb $(call lane_run,flow/common/save_image.tcl,6_8_image)
	test -s $@

# ECO on the routed database for what sign-off found, written under eco/ as
# a fill-stage database, then the final report and GDS from it
$(LANE_ECO)/6_final.gds: $(LANE_RESULTS)/6_final.gds $(LANE_FLOW)/eco.tcl $(LANE_FLOW)/antenna_strict.tcl flow/common/eco_rounds.tcl flow/common/eco_extract.tcl flow/common/extract.tcl
	rm -rf $(LANE_ECO)
	mkdir -p $(LANE_ECO)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc $(LANE_RESULTS)/5_route.sdc $(LANE_ECO)/
	$(LANE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(LANE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_9_eco
	$(LANE_ECO_ORFS) do-6_final.sdc do-6_report do-gds

$(LANE_ECO)/6_final.odb: $(LANE_ECO)/6_final.gds

# Abstract for the top: a LEF and one timing view a session and corner.
# The final database is the ECO's; LANE_ABSTRACT_STAGE=4_cts gives an early
# one with the built tree, and 2_floorplan one with the final outline and pins.
LANE_ABSTRACT_STAGE ?=
LANE_ABSTRACT_ODB = $(if $(LANE_ABSTRACT_STAGE),$(LANE_RESULTS)/$(LANE_ABSTRACT_STAGE).odb,$(LANE_ECO)/6_final.odb)
$(LANE_ABSTRACT)/cte_lane_%.lib: $(LANE_ABSTRACT_ODB) $(LANE_FLOW)/abstract.tcl flow/common/extract.tcl $(LANE_FLOW)/abstract.sdc constraints/cte_lane_func.sdc
	mkdir -p $(LANE_ABSTRACT)
	LANE_CORNER=$* LANE_ODB=$< LANE_ABSTRACT_DIR=$(LANE_ABSTRACT) \
	  $(call lane_backend_run,$(LANE_FLOW)/abstract.tcl,7_abstract_$*)

$(LANE_ABSTRACT)/cte_lane.lef $(LANE_ABSTRACT)/cte_lane_slow_mean.txt: $(LANE_ABSTRACT)/cte_lane_slow.lib

# Logic cells of the last synthesis, without buffers and ties
lane-cells:
	scripts/lane_cells.sh $(LANE_RESULTS)/1_2_yosys.v

lane-clean:
	rm -rf $(LANE_BUILD)
