# Power report of both levels, on the databases and parasitics that the project's checks use (rules.mk)

POWER_BUILD ?= build/power
POWER_CORNER ?= slow
POWER_DOC ?= doc/integration.rst
POWER_CASES := $(POWER_BUILD)/cases

.PHONY: power-report power-report-bad-inputs

power-report:
	POWER_OUT=$(POWER_BUILD) POWER_CORNER=$(POWER_CORNER) POWER_DOC=$(POWER_DOC) \
	  scripts/power_report.sh $(check_spef_args) $(CHECK_TOP_ODB) $(CHECK_LANE_ODB)

# Each case must fail with its line, on the activity and netlists of the last
# power-report run, and leaves the integration notes alone.
# $(1) case, $(2) arguments, $(3) line the failure must print
define power_expect_failure
	@echo "bad input: $(1)"
	@if POWER_OUT=$(POWER_CASES)/$(1) POWER_CORNER=$(POWER_CORNER) scripts/power_report.sh $(2) \
	  > $(POWER_CASES)/$(1).log 2>&1; then cat $(POWER_CASES)/$(1).log; echo "CHECK FAIL: passed on a bad input"; exit 1; fi
	@grep "^POWER-REPORT FAIL" $(POWER_CASES)/$(1).log
	@grep -q -E "$(3)" $(POWER_CASES)/$(1).log || { echo "CHECK FAIL: failed, but not with '$(3)'"; exit 1; }
endef

power_case_args = --activity $(1) $(check_spef_args) $(CHECK_TOP_ODB) $(CHECK_LANE_ODB)

power-report-bad-inputs:
	@test -s $(POWER_BUILD)/activity/load.saif || { echo "no activity: run make power-report first"; exit 1; }
	mkdir -p $(POWER_CASES)/frozen_load
	for file in $(POWER_BUILD)/activity/*.v $(POWER_BUILD)/activity/idle.log $(POWER_BUILD)/activity/load.log \
	  $(POWER_BUILD)/activity/idle.saif; do ln -sf $(abspath $$file) $(POWER_CASES)/frozen_load/; done
	sed -f tests/cases/power_report_frozen_load.sed $(POWER_BUILD)/activity/load.saif > $(POWER_CASES)/frozen_load/load.saif
	! cmp -s $(POWER_BUILD)/activity/load.saif $(POWER_CASES)/frozen_load/load.saif
	$(call power_expect_failure,frozen_load,$(call power_case_args,$(POWER_CASES)/frozen_load) \
	  ,^POWER-REPORT FAIL: switching power of the logic of u_lane0 reads 0.000000 mW in the load run)
	cp $(CHECK_LANE_SPEF) $(POWER_CASES)/lane_as_top.spef
	$(call power_expect_failure,lane_spef_as_top,--activity $(POWER_BUILD)/activity \
	  --top-spef $(POWER_CASES)/lane_as_top.spef --lane-spef $(CHECK_LANE_SPEF) $(CHECK_TOP_ODB) $(CHECK_LANE_ODB) \
	  ,^POWER-REPORT FAIL: parasitics cover only)
	$(call power_expect_failure,missing_spef,--activity $(POWER_BUILD)/activity \
	  --top-spef $(POWER_CASES)/none.spef --lane-spef $(CHECK_LANE_SPEF) $(CHECK_TOP_ODB) $(CHECK_LANE_ODB) \
	  ,^POWER-REPORT FAIL: missing $(POWER_CASES)/none.spef)
