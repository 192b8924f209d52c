# Project checks beside sign-off: four-state reset, scan flush and idle power
# The netlists are the final ones where they exist, else the placed ones.

CHECKS_BUILD := build/checks

# Each level's final database is its ECO's. Without one, the top takes the newest of its
# routed, clock-tree and placed databases, so that a rerun of placement is not hidden
# behind an older tree.
CHECK_LANE_ODB ?= $(firstword $(wildcard build/cte_lane/eco/6_final.odb build/cte_lane/results/6_final.odb) \
  build/cte_lane/results/3_place.odb)
CHECK_TOP_ODB ?= $(firstword $(wildcard build/cte_top/eco/6_final.odb) $(shell ls -t $(wildcard \
  build/cte_top/results/6_final.odb build/cte_top/results/4_cts.odb build/cte_top/results/3_place.odb) 2> /dev/null) \
  build/cte_top/results/3_place.odb)

# Parasitics are those that the flow extracted beside a final database, at the typical corner
check_spef = $(if $(filter 6_final.odb,$(notdir $(1))),$(wildcard $(dir $(1))6_final.spef))
CHECK_LANE_SPEF ?= $(call check_spef,$(CHECK_LANE_ODB))
CHECK_TOP_SPEF ?= $(call check_spef,$(CHECK_TOP_ODB))
check_spef_args = $(if $(CHECK_TOP_SPEF),--top-spef $(CHECK_TOP_SPEF)) $(if $(CHECK_LANE_SPEF),--lane-spef $(CHECK_LANE_SPEF))

.PHONY: four-state scan-flush idle-power check-bad-inputs

four-state:
	scripts/four_state.sh
	scripts/four_state.sh $(CHECK_TOP_ODB) $(CHECK_LANE_ODB)

scan-flush:
	scripts/scan_flush.sh lane $(CHECK_LANE_ODB)
	scripts/scan_flush.sh top $(CHECK_TOP_ODB) $(CHECK_LANE_ODB)

idle-power:
	scripts/idle_power.sh $(check_spef_args) $(CHECK_TOP_ODB) $(CHECK_LANE_ODB)

# Each check once on a bad input: it must fail, and with the failure named here.
# $(1) command, $(2) log, $(3) line the failure must print
define expect_failure
	@echo "bad input: $(1)"
	@if $(1) > $(2) 2>&1; then cat $(2); echo "CHECK FAIL: passed on a bad input"; exit 1; fi
	@grep -E "^(unknown|chain [0-9]+: (FAIL|out|want|starts))|FAIL" $(2)
	@grep -q -E "$(3)" $(2) || { echo "CHECK FAIL: failed, but not with '$(3)'"; exit 1; }
endef

CASE_NETLISTS := $(CHECKS_BUILD)/cases
LANE_CASES := scan_flush_swapped_inputs scan_flush_enable_low four_state_lane_done_unreset

# The budget table cases stop before the pin files are read, so these need not exist.
budget_table_case = $(PYTHON) scripts/budget_table.py --before-label 'first set' \
  --setup $(TIMING_BUILD)/flat/func-slow/lane_pins.csv --hold $(TIMING_BUILD)/flat/func-fast/lane_pins.csv \
  --lane-sdc constraints/cte_lane_func.sdc --label 'final views' --rst $(CHECKS_BUILD)/$(1).rst --csv $(CHECKS_BUILD)/$(1).csv

# The idle power case takes the workload's activity from the last idle-power run.
check-bad-inputs:
	mkdir -p $(CHECKS_BUILD)
	git show $(BUDGET_FIRST_SET):constraints/cte_lane_func.sdc > $(CHECKS_BUILD)/cte_lane_func_first_set.sdc
	sed -f tests/cases/budget_table_no_out_ready_min.sed constraints/cte_lane_func.sdc \
	  > $(CHECKS_BUILD)/cte_lane_func_no_out_ready_min.sdc
	$(call expect_failure,$(call budget_table_case,budget_table_no_mag_valid) \
	  --before-csv tests/cases/budget_table_no_mag_valid.csv --before-sdc $(CHECKS_BUILD)/cte_lane_func_first_set.sdc,\
	  $(CHECKS_BUILD)/budget_table_no_mag_valid.log,^budget_table: FAIL tests/cases/budget_table_no_mag_valid.csv has no row for mag_valid$$)
	$(call expect_failure,$(call budget_table_case,budget_table_no_out_ready_min) \
	  --before-csv runs/budget_table_first_set.csv --before-sdc $(CHECKS_BUILD)/cte_lane_func_no_out_ready_min.sdc,\
	  $(CHECKS_BUILD)/budget_table_no_out_ready_min.log,^budget_table: FAIL .*no_out_ready_min.sdc gives no budget for out_ready -min$$)
	$(call expect_failure,scripts/four_state.sh --patch tests/cases/four_state_lost_reset.patch,\
	  $(CHECKS_BUILD)/four_state_lost_reset.log,^FOUR-STATE FAIL: 1 of 26 control outputs unknown)
	mkdir -p $(CASE_NETLISTS)
	ODB=$(CHECK_LANE_ODB) NETLIST=$(CASE_NETLISTS)/cte_lane.v \
	  openroad -exit -no_init -no_splash -threads 4 scripts/write_netlist.tcl > $(CASE_NETLISTS)/write_lane.log 2>&1
	ODB=$(CHECK_TOP_ODB) NETLIST=$(CASE_NETLISTS)/cte_top.v \
	  openroad -exit -no_init -no_splash -threads 4 scripts/write_netlist.tcl > $(CASE_NETLISTS)/write_top.log 2>&1
	for case in $(LANE_CASES); do \
	  sed -f tests/cases/$$case.sed $(CASE_NETLISTS)/cte_lane.v > $(CASE_NETLISTS)/cte_lane_$$case.v; \
	  ! cmp -s $(CASE_NETLISTS)/cte_lane.v $(CASE_NETLISTS)/cte_lane_$$case.v || { echo "$$case changed nothing"; exit 1; }; \
	done
	$(call expect_failure,env NAME=lane_done_unreset scripts/four_state.sh \
	  $(CASE_NETLISTS)/cte_top.v $(CASE_NETLISTS)/cte_lane_four_state_lane_done_unreset.v,\
	  $(CHECKS_BUILD)/four_state_lane_done_unreset.log,^FOUR-STATE FAIL: 4 of 26 control outputs unknown)
	$(call expect_failure,env NAME=swapped_inputs scripts/scan_flush.sh lane $(CASE_NETLISTS)/cte_lane_scan_flush_swapped_inputs.v,\
	  $(CHECKS_BUILD)/scan_flush_swapped_inputs.log,^SCAN-FLUSH FAIL: 2 of 4 chains)
	$(call expect_failure,env NAME=enable_low scripts/scan_flush.sh lane $(CASE_NETLISTS)/cte_lane_scan_flush_enable_low.v,\
	  $(CHECKS_BUILD)/scan_flush_enable_low.log,^SCAN-FLUSH FAIL: 1 of 4 chains)
	$(call expect_failure,env NAME=busy_as_idle scripts/idle_power.sh $(check_spef_args) \
	  --idle-saif $(CHECKS_BUILD)/idle_power/current/load.saif --load-saif $(CHECKS_BUILD)/idle_power/current/load.saif \
	  $(CHECK_TOP_ODB) $(CHECK_LANE_ODB),$(CHECKS_BUILD)/idle_power_busy_as_idle.log,^IDLE-POWER FAIL: idle .* is 100.0%)
