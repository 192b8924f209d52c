# Flat timing, lane budgets and clock insertion across both levels, included by the top Makefile

TIMING_MK := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash
PYTHON ?= python3
TIMING_BUILD := build/timing
TIMING_STA = sta -no_init -no_splash -threads 4 -exit
TIMING_OPENROAD = openroad -no_splash -threads 4 -exit
TIMING_LANES := u_lane0 u_lane1 u_lane2 u_lane3
TIMING_MODES := func shift
TIMING_CORNERS := slow fast
TIMING_CONTEXTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)-$(corner)))
INSERTION_LIMIT ?= 5.1

# Liberty by corner: the kit's cells and the SRAM's own views
TIMING_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
TIMING_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
TIMING_LIBS_slow ?= $(TIMING_CELL_LIBS)_slow_1p08V_125C.lib $(TIMING_SRAM_LIBS)_slow_1p08V_125C.lib
TIMING_LIBS_fast ?= $(TIMING_CELL_LIBS)_fast_1p32V_m40C.lib $(TIMING_SRAM_LIBS)_fast_1p32V_m55C.lib
TIMING_SIGNOFF_CORNER_slow := slow_1p08V_125C
TIMING_SIGNOFF_CORNER_fast := fast_1p32V_m40C

TIMING_SDC_func ?= constraints/cte_top_func.sdc
TIMING_SDC_shift ?= constraints/cte_top_shift.sdc

# Netlists and parasitics come from signoff's final views once both levels have them, and
# otherwise from views written here from TIMING_LANE_ODB and TIMING_TOP_ODB (which may name
# databases with a clock tree)
TIMING_FINAL := build/signoff/cte_lane/layout/final.v build/signoff/cte_top/layout/final.v
TIMING_SOURCE ?= $(if $(filter-out $(wildcard $(TIMING_FINAL)),$(TIMING_FINAL)),placed,signoff)
ifeq ($(TIMING_SOURCE),signoff)
TIMING_LABEL ?= final views from signoff
TIMING_CLOCKS ?= propagated
TIMING_LANE_NETLIST ?= build/signoff/cte_lane/layout/final.v
TIMING_TOP_NETLIST ?= build/signoff/cte_top/layout/final.v
TIMING_LANE_SPEF_slow ?= build/signoff/cte_lane/parasitics/$(TIMING_SIGNOFF_CORNER_slow).spef
TIMING_LANE_SPEF_fast ?= build/signoff/cte_lane/parasitics/$(TIMING_SIGNOFF_CORNER_fast).spef
TIMING_TOP_SPEF_slow ?= build/signoff/cte_top/parasitics/$(TIMING_SIGNOFF_CORNER_slow).spef
TIMING_TOP_SPEF_fast ?= build/signoff/cte_top/parasitics/$(TIMING_SIGNOFF_CORNER_fast).spef
TIMING_VIEWS :=
else ifeq ($(TIMING_SOURCE),placed)
# Placement estimates have one set of wire values for both corners. Flat timing keeps the
# clocks ideal there by default, and clock insertion always propagates them.
TIMING_LABEL ?= estimate from placement
TIMING_CLOCKS ?= ideal
TIMING_LANE_ODB ?= build/cte_lane/results/3_place.odb
TIMING_TOP_ODB ?= build/cte_top/results/3_place.odb
timing_view_dir = $(TIMING_BUILD)/views/$(subst /,.,$(basename $(1)))
TIMING_LANE_VIEW := $(call timing_view_dir,$(TIMING_LANE_ODB))
TIMING_TOP_VIEW := $(call timing_view_dir,$(TIMING_TOP_ODB))
TIMING_LANE_NETLIST ?= $(TIMING_LANE_VIEW)/cte_lane.v
TIMING_TOP_NETLIST ?= $(TIMING_TOP_VIEW)/cte_top.v
TIMING_LANE_SPEF_slow ?= $(TIMING_LANE_VIEW)/cte_lane.spef
TIMING_LANE_SPEF_fast ?= $(TIMING_LANE_VIEW)/cte_lane.spef
TIMING_TOP_SPEF_slow ?= $(TIMING_TOP_VIEW)/cte_top.spef
TIMING_TOP_SPEF_fast ?= $(TIMING_TOP_VIEW)/cte_top.spef
TIMING_VIEWS := $(TIMING_LANE_VIEW)/cte_lane.v $(TIMING_TOP_VIEW)/cte_top.v
else
$(error TIMING_SOURCE is $(TIMING_SOURCE), not signoff or placed)
endif

# Each lane instance reads TIMING_LANE_SPEF_CORNER unless TIMING_LANE_SPEF_INSTANCE_CORNER
# is given. Given empty, it leaves the instance without a SPEF.
timing_lane_spef = $(if $(filter undefined,$(origin TIMING_LANE_SPEF_$(1)_$(2))),$(TIMING_LANE_SPEF_$(2)),$(TIMING_LANE_SPEF_$(1)_$(2)))
timing_lane_spefs = $(foreach lane,$(TIMING_LANES),$(if $(call timing_lane_spef,$(lane),$(1)),$(lane)=$(call timing_lane_spef,$(lane),$(1))))

# Session inputs for a context MODE-CORNER: $(1) mode, $(2) corner, $(3) report folder
timing_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SOURCE='$(TIMING_LABEL)' \
  FLAT_LIBS='$(TIMING_LIBS_$(2))' FLAT_SDC='$(TIMING_SDC_$(1))' \
  FLAT_LANE_NETLIST='$(TIMING_LANE_NETLIST)' FLAT_TOP_NETLIST='$(TIMING_TOP_NETLIST)' \
  FLAT_TOP_SPEF='$(TIMING_TOP_SPEF_$(2))' FLAT_LANE_SPEFS='$(call timing_lane_spefs,$(2))' \
  FLAT_REPORTS=$(3)
timing_mode = $(word 1,$(subst -, ,$(1)))
timing_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: flat-timing clock-insertion budget-table timing-views timing-clean

timing-views: $(TIMING_VIEWS)

# Netlist and placement parasitics of a placed level
$(TIMING_BUILD)/views/%/cte_lane.v: $(TIMING_LANE_ODB) scripts/placed_views.tcl
	mkdir -p $(@D)
	VIEW_ODB=$(TIMING_LANE_ODB) VIEW_LIBS='$(TIMING_LIBS_slow)' VIEW_NETLIST=$@ VIEW_SPEF=$(@D)/cte_lane.spef \
	  $(TIMING_OPENROAD) scripts/placed_views.tcl > $(@D)/cte_lane.log 2>&1 || { tail $(@D)/cte_lane.log; rm -f $@; exit 1; }

$(TIMING_BUILD)/views/%/cte_top.v: $(TIMING_TOP_ODB) scripts/placed_views.tcl
	mkdir -p $(@D)
	VIEW_ODB=$(TIMING_TOP_ODB) VIEW_LIBS='$(TIMING_LIBS_slow)' VIEW_NETLIST=$@ VIEW_SPEF=$(@D)/cte_top.spef \
	  $(TIMING_OPENROAD) scripts/placed_views.tcl > $(@D)/cte_top.log 2>&1 || { tail $(@D)/cte_top.log; rm -f $@; exit 1; }

# Flat timing, one session a context; every context runs before the verdict
flat-timing: $(TIMING_VIEWS)
	@failed=""; \
	for context in $(TIMING_CONTEXTS); do \
	  $(MAKE) --no-print-directory -f $(TIMING_MK) flat-timing-$$context || failed="$$failed $$context"; \
	done; \
	echo; grep -hE "^flat_timing: (\S+ (setup|hold) +worst|FAIL|PASS)" $(foreach context,$(TIMING_CONTEXTS),$(TIMING_BUILD)/flat/$(context)/flat_timing.log) 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "flat_timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat_timing: PASS in all four contexts"

flat-timing-%: $(TIMING_VIEWS)
	@mkdir -p $(TIMING_BUILD)/flat/$*
	@rm -f $(TIMING_BUILD)/flat/$*/lane_pins.csv
	$(call timing_session,$(call timing_mode,$*),$(call timing_corner,$*),$(TIMING_BUILD)/flat/$*) \
	  FLAT_CLOCKS=$(TIMING_CLOCKS) FLAT_PIN_SLACKS=$(TIMING_BUILD)/flat/$*/lane_pins.csv \
	  $(TIMING_STA) scripts/flat_timing.tcl 2>&1 | tee $(TIMING_BUILD)/flat/$*/flat_timing.log; \
	  exit $${PIPESTATUS[0]}

# Lane budgets against flat slack, the first set beside the set moved from its flat timing.
# A negative slack fails flat timing but still gives its column; a session that cannot
# run leaves no pin file. The first set's figures are kept in runs/budget_table_first_set.csv
# and its SDC is read from git, so the table needs no build of that set.
BUDGET_FIRST_SET := 1f640e8
BUDGET_FIRST_SET_SDC := $(TIMING_BUILD)/cte_lane_func_$(BUDGET_FIRST_SET).sdc
BUDGET_FIRST_SET_LABEL := make budget-table at afe51e7, top afe51e7 and lane e270551 on their sign-off views and parasitics
budget-table: $(TIMING_VIEWS)
	mkdir -p $(TIMING_BUILD)
	git show $(BUDGET_FIRST_SET):constraints/cte_lane_func.sdc > $(BUDGET_FIRST_SET_SDC)
	-$(MAKE) --no-print-directory -f $(TIMING_MK) flat-timing-func-slow
	-$(MAKE) --no-print-directory -f $(TIMING_MK) flat-timing-func-fast
	$(PYTHON) scripts/budget_table.py \
	  --before-csv runs/budget_table_first_set.csv --before-sdc $(BUDGET_FIRST_SET_SDC) \
	  --before-label '$(BUDGET_FIRST_SET_LABEL)' \
	  --setup $(TIMING_BUILD)/flat/func-slow/lane_pins.csv --hold $(TIMING_BUILD)/flat/func-fast/lane_pins.csv \
	  --lane-sdc constraints/cte_lane_func.sdc --label '$(TIMING_LABEL), with $(TIMING_CLOCKS) clocks' \
	  $(if $(filter placed,$(TIMING_SOURCE)),--input $(TIMING_LANE_ODB) --input $(TIMING_TOP_ODB)) \
	  --input $(TIMING_LANE_NETLIST) --input $(TIMING_TOP_NETLIST) \
	  $(foreach file,$(sort $(TIMING_LANE_SPEF_slow) $(TIMING_LANE_SPEF_fast) $(TIMING_TOP_SPEF_slow) $(TIMING_TOP_SPEF_fast)),--input $(file)) \
	  --input $(TIMING_SDC_func) --input constraints/cte_lane_func.sdc \
	  --rst runs/budget_table.rst --csv runs/budget_table.csv

# Clock insertion, one session a context, with the clocks propagated
clock-insertion: $(TIMING_VIEWS)
	@failed=""; \
	for context in $(TIMING_CONTEXTS); do \
	  $(MAKE) --no-print-directory -f $(TIMING_MK) clock-insertion-$$context || failed="$$failed $$context"; \
	done; \
	echo; grep -h "^clock_insertion: \(PASS\|FAIL\)" $(foreach context,$(TIMING_CONTEXTS),$(TIMING_BUILD)/insertion/$(context)/clock_insertion.log) 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "clock_insertion: FAIL in$$failed"; exit 1; fi; \
	echo "clock_insertion: PASS in all four contexts"

clock-insertion-%: $(TIMING_VIEWS)
	@mkdir -p $(TIMING_BUILD)/insertion/$*
	$(call timing_session,$(call timing_mode,$*),$(call timing_corner,$*),$(TIMING_BUILD)/insertion/$*) \
	  FLAT_CLOCKS=propagated INSERTION_LIMIT=$(INSERTION_LIMIT) \
	  $(TIMING_STA) scripts/clock_insertion.tcl 2>&1 | tee $(TIMING_BUILD)/insertion/$*/clock_insertion.log; \
	  exit $${PIPESTATUS[0]}

timing-clean:
	rm -rf $(TIMING_BUILD)
