# cte_top flow targets, included by the top Makefile
# Each stage keeps its database under build/cte_top/results and reruns when
# its own inputs or an earlier stage change.

TOP_FLOW := flow/cte_top
TOP_BUILD := $(CURDIR)/build/cte_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_ECO := $(TOP_BUILD)/eco

# ORFS for the top: every run uses 4 threads and writes under build/cte_top.
# TOP_LANE_VIEWS points at another lane abstract, for example an interim one.
# As for the lane, -j1 keeps stage targets named together in their order.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk NUM_CORES=4 \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_REPORTS) OBJECTS_DIR=$(TOP_BUILD)/objects \
  $(if $(TOP_LANE_VIEWS),TOP_LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS))) \
  SPARES=$(SPARES) SPARE_PLAN=$(CURDIR)/$(TOP_FLOW)/spares.txt

top_run = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

TOP_VIEWS := $(or $(TOP_LANE_VIEWS),build/cte_lane/abstract)
TOP_LANE_GDS ?= build/cte_lane/eco/6_final.gds
TOP_LANE := $(TOP_VIEWS)/cte_lane.lef $(TOP_VIEWS)/cte_lane_slow.lib $(TOP_VIEWS)/cte_lane_fast.lib
export TOP_LANE_LEF := $(TOP_BUILD)/lane/cte_lane.lef
TOP_LANE += $(TOP_LANE_LEF)
TOP_RTL := $(sort $(wildcard rtl/cte_top*.sv)) rtl/cte_sync.sv rtl/cte_reset_sync.sv rtl/cte_clock_gate.sv
TOP_SDCS := constraints/cte_top_func.sdc constraints/cte_top_shift.sdc $(TOP_FLOW)/cte_top.sdc
TOP_COMMON := flow/common/checks.tcl flow/common/scan.tcl flow/common/make_tracks.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-cells

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/place_slow.rpt $(TOP_REPORTS)/place_fast.rpt $(TOP_BUILD)/cte_top_placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-eco: $(TOP_ECO)/6_final.gds $(TOP_BUILD)/cte_top_routed.png

# Synthesis with the lanes as black boxes, then every SDC name checked
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(TOP_SDCS) $(TOP_LANE) $(TOP_FLOW)/config.mk $(TOP_FLOW)/sdc_check.tcl
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	scripts/lane_cells.sh $(TOP_RESULTS)/1_2_yosys.v
	$(call top_run,$(TOP_FLOW)/sdc_check.tcl,1_3_sdc_check)

# The lane's abstract with the antenna values of its pins, taken from the
# database that the abstract was written from
$(TOP_LANE_LEF): $(TOP_VIEWS)/cte_lane.lef $(LANE_ABSTRACT_ODB) $(TOP_FLOW)/lane_lef.tcl
	mkdir -p $(@D)
	TOP_LANE_ABSTRACT=$(abspath $<) TOP_LANE_ODB=$(abspath $(LANE_ABSTRACT_ODB)) \
	  $(call top_run,$(TOP_FLOW)/lane_lef.tcl,0_lane_lef)

# Floorplan: outline, lanes, scan flops, grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_COMMON) $(TOP_FLOW)/fastroute.tcl \
    $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_replace.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_post.tcl $(TOP_FLOW)/grid_trim.tcl
	$(TOP_ORFS) do-floorplan

# Spares on or off reruns placement. The file changes only when the value
# does, and only for a target that builds placement, so other targets run
# with the default leave it alone.
TOP_SPARES := $(TOP_BUILD)/spares.settings
$(TOP_SPARES): FORCE
	@mkdir -p $(@D)
	@echo '$(SPARES)' | cmp -s - $@ || echo '$(SPARES)' > $@

# Pins, global placement, scan chains, spare cells, repair, detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb \
    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/strips.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/place.tcl \
    $(TOP_SPARES) flow/common/spares.tcl $(TOP_FLOW)/spares.txt
	$(TOP_ORFS) do-place

# Placed timing, one corner a session
$(TOP_REPORTS)/place_%.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report_place.tcl
	TOP_CORNER=$* TOP_REPORT=$@ $(call top_run,$(TOP_FLOW)/report_place.tcl,3_7_report_$*)

$(TOP_BUILD)/cte_top_placed.png: $(TOP_RESULTS)/3_place.odb flow/common/save_image.tcl flow/common/layout_image.py
	LANE_IMAGE=$@ LANE_ODB=$< $(call top_run,flow/common/save_image.tcl,3_8_image)

# Own clock structure, the tree builder on the strips' branches, balancing and repair
TOP_CTS_SCRIPTS := $(TOP_VIEWS)/cte_lane_slow_mean.txt $(TOP_FLOW)/backend.mk $(TOP_FLOW)/cts_pre.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_tree.tcl flow/cte_lane/clock_tree.tcl
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS)
	$(TOP_ORFS) do-cts

# Global route, then the overflow of each strip. The report is
# written when the route fails on congestion too, and the target fails then.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/strip_overflow.tcl $(TOP_FLOW)/backend.mk \
    $(TOP_FLOW)/grt_pre.tcl $(TOP_FLOW)/fastroute.tcl
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(TOP_ORFS) do-5_1_grt || { TOP_ROUTE_FAILED=1 $(call top_run,$(TOP_FLOW)/strip_overflow.tcl,5_2_strips); exit 1; }
	$(call top_run,$(TOP_FLOW)/strip_overflow.tcl,5_2_strips)

# Detailed route and fill cells, on 8 threads
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/notch_patch.tcl
	$(TOP_ORFS) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS with the lane's layout merged
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_LANE_GDS)
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds

# ECO on the routed database for the last misses, written under eco/ as a
# fill-stage database, then the final report and GDS from it
$(TOP_ECO)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/detours.tcl \
    $(TOP_FLOW)/eco.mk flow/common/eco_extract.tcl flow/common/eco_rounds.tcl $(TOP_FLOW)/notch_patch.tcl flow/common/extract.tcl \
    flow/common/spares.tcl flow/common/spare_ties.tcl
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/
	$(TOP_ORFS) RESULTS_DIR=$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_9_eco
	$(TOP_ORFS) RESULTS_DIR=$(TOP_ECO) do-6_final.sdc do-6_report do-gds

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/6_final.gds

$(TOP_BUILD)/cte_top_routed.png: $(TOP_ECO)/6_final.gds flow/common/save_image.tcl flow/common/layout_image.py
	LANE_IMAGE=$@ LANE_ODB=$(TOP_ECO)/6_final.odb $(call top_run,flow/common/save_image.tcl,6_8_image)
	test -s $@

# Logic cells of the last synthesis, without buffers and ties
top-cells:
	scripts/lane_cells.sh $(TOP_RESULTS)/1_2_yosys.v
