# Hand-off views of both levels from their final databases, with a manifest, included by the top Makefile

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff.work
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 2
HANDOFF_WAIT ?= 3600
HANDOFF_FLAT ?= build/timing/flat
HANDOFF_CORNERS := slow typ fast
HANDOFF_CONTEXTS := func-slow func-fast shift-slow shift-fast
HANDOFF_REPORTS := flat_timing.log setup.rpt hold.rpt electrical.rpt check_setup.rpt lane_pins.csv
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SESSION = PLATFORM_DIR=$(HANDOFF_PLATFORM) RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules

# Liberty by corner: the kit's cells with the SRAM's views for the lane, the lane's views for the top
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
HANDOFF_CELLS_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_typ := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow := $(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_SRAM_typ := $(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_SRAM_fast := $(HANDOFF_SRAM)_fast_1p32V_m55C.lib

# The final databases are the ECOs', and the lane's abstract is the one the top reads.
# The flows' own targets make them first, the abstract with its check. HANDOFF_REBUILD=0
# takes them as they stand, for a hand-off beside a flow that may be rewriting them.
# In both cases the snapshot waits until every file is present and unchanged for a minute.
HANDOFF_REBUILD ?= 1
HANDOFF_LANE_SOURCES := $(LANE_ECO)/6_final.gds $(LANE_ECO)/6_final.v $(LANE_ABSTRACT)/cte_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_ABSTRACT)/cte_lane_$(corner).lib)
HANDOFF_TOP_SOURCES := $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.v
ifeq ($(HANDOFF_REBUILD),1)
HANDOFF_LANE_NEEDS := $(LANE_ECO)/6_final.gds lane-abstract
HANDOFF_TOP_NEEDS := $(TOP_ECO)/6_final.gds
endif

HANDOFF_LANE := $(HANDOFF_DIR)/cte_lane
HANDOFF_TOP := $(HANDOFF_DIR)/cte_top
HANDOFF_LANE_DB := $(HANDOFF_WORK)/cte_lane/db
HANDOFF_TOP_DB := $(HANDOFF_WORK)/cte_top/db

handoff_level = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
  $(foreach mode,func shift,$(1)/$(2)_$(mode).sdc)
HANDOFF_FILES := $(call handoff_level,$(HANDOFF_LANE),cte_lane) $(call handoff_level,$(HANDOFF_TOP),cte_top) \
  $(foreach context,$(HANDOFF_CONTEXTS),$(addprefix $(HANDOFF_DIR)/flat_timing/$(context)/,$(HANDOFF_REPORTS))) \
  $(HANDOFF_DIR)/flat_timing/summary.rst

.PHONY: handoff handoff-views handoff-check handoff-bad-input handoff-bad-antenna handoff-clean handoff-snapshot flat-summary

# At most HANDOFF_JOBS sessions at once, whatever -j the caller gave
handoff:
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_DIR)/MANIFEST.csv

handoff-check:
	$(PYTHON) scripts/handoff.py check $(HANDOFF_DIR)/MANIFEST.csv --require $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%)

# Snapshots
# A database and what was made from it are copied together, so that every view of
# a level comes from one database. The recipe runs every time and rewrites
# sources.json only when a source has changed.
handoff-snapshot:

$(HANDOFF_LANE_DB)/sources.json: handoff-snapshot $(HANDOFF_LANE_NEEDS)
	$(PYTHON) scripts/handoff.py snapshot --into $(HANDOFF_LANE_DB) --wait $(HANDOFF_WAIT) \
	  --database $(LANE_ECO)/6_final.odb $(HANDOFF_LANE_SOURCES)

$(HANDOFF_TOP_DB)/sources.json: handoff-snapshot $(HANDOFF_TOP_NEEDS)
	$(PYTHON) scripts/handoff.py snapshot --into $(HANDOFF_TOP_DB) --wait $(HANDOFF_WAIT) \
	  --database $(TOP_ECO)/6_final.odb $(HANDOFF_TOP_SOURCES)

# Copies: layouts, netlists and the lane's timing views
$(HANDOFF_LANE)/cte_lane.gds $(HANDOFF_LANE)/cte_lane.v: $(HANDOFF_LANE)/cte_lane.%: $(HANDOFF_LANE_DB)/sources.json
	mkdir -p $(@D)
	cp $(HANDOFF_LANE_DB)/6_final.$* $@

$(HANDOFF_TOP)/cte_top.gds $(HANDOFF_TOP)/cte_top.v: $(HANDOFF_TOP)/cte_top.%: $(HANDOFF_TOP_DB)/sources.json
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_DB)/6_final.$* $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/cte_lane_$(corner).lib): \
    $(HANDOFF_LANE)/%: $(HANDOFF_LANE_DB)/sources.json
	mkdir -p $(@D)
	cp $(HANDOFF_LANE_DB)/$* $@

# Lane parasitics, one corner a session
$(HANDOFF_LANE)/cte_lane_%.spef: $(HANDOFF_LANE_DB)/sources.json scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)/cte_lane/$* $(@D)
	HANDOFF_DESIGN=cte_lane HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_WORK)/cte_lane/$* \
	  HANDOFF_LIBS='$(HANDOFF_CELLS_$*) $(HANDOFF_SRAM_$*)' HANDOFF_ODB=$(HANDOFF_LANE_DB)/6_final.odb \
	  $(HANDOFF_SESSION) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/cte_lane/$*/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/cte_lane/$*/views.log; exit 1; }
	mv $(HANDOFF_WORK)/cte_lane/$*/cte_lane_$*.spef $@

# Top parasitics and timing view, one corner a session. A session with several
# corners loaded would give the fast view the slow corner's delays.
$(HANDOFF_TOP)/cte_top_%.spef $(HANDOFF_TOP)/cte_top_%.lib: $(HANDOFF_TOP_DB)/sources.json $(HANDOFF_LANE_DB)/sources.json \
    scripts/handoff_views.tcl constraints/cte_top_func.sdc
	mkdir -p $(HANDOFF_WORK)/cte_top/$* $(@D)
	HANDOFF_DESIGN=cte_top HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_WORK)/cte_top/$* \
	  HANDOFF_LIBS='$(HANDOFF_CELLS_$*) $(HANDOFF_LANE_DB)/cte_lane_$*.lib' HANDOFF_ODB=$(HANDOFF_TOP_DB)/6_final.odb \
	  HANDOFF_SDC=constraints/cte_top_func.sdc \
	  $(HANDOFF_SESSION) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/cte_top/$*/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/cte_top/$*/views.log; exit 1; }
	mv $(HANDOFF_WORK)/cte_top/$*/cte_top_$*.spef $(HANDOFF_WORK)/cte_top/$*/cte_top_$*.lib $(@D)/

$(HANDOFF_WORK)/cte_top/slow/cte_top.lef: $(HANDOFF_TOP)/cte_top_slow.lib
	test -s $@

# Abstracts with antenna values at every signal pin, worked out as for the top's
# own copy of the lane abstract
HANDOFF_ANTENNA_SCRIPTS := scripts/handoff_antenna.tcl flow/cte_top/lane_lef.tcl

$(HANDOFF_LANE)/cte_lane.lef: $(HANDOFF_LANE_DB)/sources.json $(HANDOFF_ANTENNA_SCRIPTS)
	mkdir -p $(HANDOFF_WORK)/cte_lane/antenna $(@D)
	SC_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef HANDOFF_ABSTRACT=$(HANDOFF_LANE_DB)/cte_lane.lef \
	  HANDOFF_ODB=$(HANDOFF_LANE_DB)/6_final.odb HANDOFF_LEF=$(HANDOFF_WORK)/cte_lane/antenna/cte_lane.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_antenna.tcl > $(HANDOFF_WORK)/cte_lane/antenna/antenna.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/cte_lane/antenna/antenna.log; exit 1; }
	mv $(HANDOFF_WORK)/cte_lane/antenna/cte_lane.lef $@

$(HANDOFF_TOP)/cte_top.lef: $(HANDOFF_WORK)/cte_top/slow/cte_top.lef $(HANDOFF_TOP_DB)/sources.json $(HANDOFF_ANTENNA_SCRIPTS)
	mkdir -p $(HANDOFF_WORK)/cte_top/antenna $(@D)
	SC_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef HANDOFF_ABSTRACT=$< \
	  HANDOFF_ODB=$(HANDOFF_TOP_DB)/6_final.odb HANDOFF_LEF=$(HANDOFF_WORK)/cte_top/antenna/cte_top.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_antenna.tcl > $(HANDOFF_WORK)/cte_top/antenna/antenna.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/cte_top/antenna/antenna.log; exit 1; }
	mv $(HANDOFF_WORK)/cte_top/antenna/cte_top.lef $@

# Constraints by mode, resolved on each level's final database
$(HANDOFF_LANE)/cte_lane_%.sdc: constraints/cte_lane_%.sdc $(HANDOFF_LANE)/cte_lane_slow.spef scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)/cte_lane/$*
	HANDOFF_LIBS='$(HANDOFF_CELLS_slow) $(HANDOFF_SRAM_slow)' HANDOFF_ODB=$(HANDOFF_LANE_DB)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_LANE)/cte_lane_slow.spef HANDOFF_SDC=$< HANDOFF_OUT=$(HANDOFF_WORK)/cte_lane/$*/cte_lane_$*.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/cte_lane/$*/sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/cte_lane/$*/sdc.log; exit 1; }
	mv $(HANDOFF_WORK)/cte_lane/$*/cte_lane_$*.sdc $@

$(HANDOFF_TOP)/cte_top_%.sdc: constraints/cte_top_%.sdc $(HANDOFF_TOP)/cte_top_slow.spef scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)/cte_top/$*
	HANDOFF_LIBS='$(HANDOFF_CELLS_slow) $(HANDOFF_LANE_DB)/cte_lane_slow.lib' HANDOFF_ODB=$(HANDOFF_TOP_DB)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/cte_top_slow.spef HANDOFF_SDC=$< HANDOFF_OUT=$(HANDOFF_WORK)/cte_top/$*/cte_top_$*.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/cte_top/$*/sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/cte_top/$*/sdc.log; exit 1; }
	mv $(HANDOFF_WORK)/cte_top/$*/cte_top_$*.sdc $@

# Flat timing reports
# Flat timing runs here only for a context whose reports are missing. It fails on
# negative slack after writing them, so its status is left to the report check.
$(addprefix $(HANDOFF_FLAT)/%/,$(HANDOFF_REPORTS)):
	-$(MAKE) --no-print-directory flat-timing-$*
	$(foreach report,$(HANDOFF_REPORTS),test -s $(HANDOFF_FLAT)/$*/$(report) &&) true

$(HANDOFF_DIR)/flat_timing/%: $(HANDOFF_FLAT)/%
	mkdir -p $(@D)
	cp $< $@

HANDOFF_FLAT_REPORTS := $(foreach context,$(HANDOFF_CONTEXTS),$(addprefix $(HANDOFF_FLAT)/$(context)/,$(HANDOFF_REPORTS)))

$(HANDOFF_DIR)/flat_timing/summary.rst: $(HANDOFF_FLAT_REPORTS) scripts/flat_summary.py
	mkdir -p $(@D)
	$(PYTHON) scripts/flat_summary.py --flat $(HANDOFF_FLAT) --out $@

flat-summary: $(HANDOFF_FLAT_REPORTS) scripts/flat_summary.py
	$(PYTHON) scripts/flat_summary.py --flat $(HANDOFF_FLAT) --out runs/flat_summary.rst

# Manifest
$(HANDOFF_DIR)/MANIFEST.csv: $(filter-out $@,$(HANDOFF_FILES)) scripts/handoff.py
	$(PYTHON) scripts/handoff.py manifest --dir $(HANDOFF_DIR) --flat $(HANDOFF_FLAT) --out $@ \
	  --snapshot cte_lane=$(HANDOFF_LANE_DB)/sources.json --snapshot cte_top=$(HANDOFF_TOP_DB)/sources.json

# The manifest check once on a bad input: a view that is gone, one that is empty, one not listed
# and an abstract without a macro
handoff-bad-input:
	mkdir -p $(HANDOFF_WORK)
	@if $(PYTHON) scripts/handoff.py check tests/cases/handoff_bad/MANIFEST.csv \
	    --require cte_lane/cte_lane.gds cte_lane/cte_lane.v > $(HANDOFF_WORK)/bad_input.log 2>&1; then \
	  cat $(HANDOFF_WORK)/bad_input.log; echo "CHECK FAIL: passed on a bad input"; exit 1; fi
	@cat $(HANDOFF_WORK)/bad_input.log
	@for line in "cte_lane/cte_lane.gds: missing" "cte_lane/cte_lane_slow.lib: empty" \
	    "cte_lane/cte_lane.v: not listed" "cte_lane/cte_lane.lef: no MACRO with pins" \
	    "HANDOFF-CHECK FAIL: 4 problems"; do \
	  grep -qF "$$line" $(HANDOFF_WORK)/bad_input.log || { echo "CHECK FAIL: no '$$line'"; exit 1; }; \
	done

# The antenna check once on a bad input: an abstract with one input pin without gate area
handoff-bad-antenna:
	mkdir -p $(HANDOFF_WORK)
	@if $(PYTHON) scripts/handoff.py check tests/cases/handoff_bad_antenna/MANIFEST.csv \
	    --require cte_top/cte_top.lef > $(HANDOFF_WORK)/bad_antenna.log 2>&1; then \
	  cat $(HANDOFF_WORK)/bad_antenna.log; echo "CHECK FAIL: passed on a bad input"; exit 1; fi
	@cat $(HANDOFF_WORK)/bad_antenna.log
	@for line in "cte_top/cte_top.lef: cte_top pin apb_psel (INPUT): no ANTENNAGATEAREA" \
	    "HANDOFF-CHECK FAIL: 1 problem in"; do \
	  grep -qF "$$line" $(HANDOFF_WORK)/bad_antenna.log || { echo "CHECK FAIL: no '$$line'"; exit 1; }; \
	done

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
