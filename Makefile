# Fennimore-CTE build and check targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

export NUM_CORES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# Spare cells for metal-only fixes in both levels: 1 (release 1.1, the default)
# or 0, which rebuilds release 1.0's databases
SPARES ?= 1

.PHONY: help test lock model-test bench bench-iterations function-lane function-top \
        early-lane early-top ci-flow check-floorplan-bad-input signoff db-sums clean

help:
	@echo "make test             checks run by CI"
	@echo "make bench            bench runs on the RTL through signoff, both levels"
	@echo "make lane-place       lane through detailed placement (also top-place, top-cts, top-grt, top-final)"
	@echo "make signoff          both levels to GDS, their sign-off runs and the project's own checks"

# CI: the function checks of both levels and the lane flow side by side, then the
# early constraint checks and the floorplan targets on what was placed
test:
	$(MAKE) --no-print-directory lock model-test
	$(MAKE) --no-print-directory -j3 function-lane function-top ci-flow
	$(MAKE) --no-print-directory bench-iterations early-lane early-top check-floorplan

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run signoff/cte_lane.toml --only lock,design,bench
	$(SIGNOFF) run signoff/cte_top.toml --only lock,design,bench

function-lane:
	$(SIGNOFF) run signoff/cte_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function_cte_lane

function-top:
	$(SIGNOFF) run signoff/cte_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function_cte_top

# The bench at the far end of the iteration range, by a build of its own
bench-iterations:
	tb/run_bench.sh -n 14 "+test=workload" "+test=stalls +seed=11 +doppler_latency=0" "+test=review +seed=12 +doppler_latency=40"

# The lane through global placement, where its own checks stop a bad start, and on
# through detailed placement, so that keep-outs are judged on a legal placement; then
# the top through placement on that lane's abstract. The top names the same lane stage,
# or its copy of the abstract would ask for the lane's routed database.
ci-flow:
	$(MAKE) --no-print-directory lane-gpl
	$(MAKE) --no-print-directory lane-place
	$(MAKE) --no-print-directory lane-abstract LANE_ABSTRACT_STAGE=3_place
	$(MAKE) --no-print-directory top-place LANE_ABSTRACT_STAGE=3_place

early-lane:
	$(SIGNOFF) run signoff/cte_lane.toml --early build/cte_lane/results/3_place.odb

early-top:
	$(SIGNOFF) run signoff/cte_top.toml --early build/cte_top/results/3_place.odb

check-floorplan:
	openroad -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check once on a bad input: a spare flop stitched into a lane chain
check-floorplan-bad-input:
	mkdir -p build/checks
	CASE_IN=build/cte_lane/results/3_place.odb CASE_OUT=build/checks/floorplan_spare_in_chain.odb \
	  openroad -no_splash -exit tests/cases/floorplan_spare_in_chain.tcl > build/checks/floorplan_spare_in_chain.log 2>&1
	if LANE_PLACED_ODB=build/checks/floorplan_spare_in_chain.odb openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > build/checks/check_floorplan_bad.log 2>&1; then \
	  cat build/checks/check_floorplan_bad.log; echo "CHECK FAIL: passed on a bad input"; exit 1; fi
	grep "FAIL" build/checks/check_floorplan_bad.log
	grep -q "^check_floorplan: FAIL lane scan chains: 1 spare flops in the chains" build/checks/check_floorplan_bad.log

# The long run, outside CI: both levels to GDS, the lane's sign-off beside the top's
# flow on the lane's views, the top's sign-off (its levels check reads the lane's),
# then the project's own checks. Every step runs when one before it fails.
signoff:
	status=0; \
	$(MAKE) --no-print-directory lane-eco lane-abstract || status=1; \
	mkdir -p build; \
	{ $(SIGNOFF) run signoff/cte_lane.toml -j $(SIGNOFF_CORES) > build/signoff_cte_lane.log 2>&1; \
	  echo $$? > build/signoff_cte_lane.rc; } & \
	$(MAKE) --no-print-directory top-eco || status=1; \
	wait; cat build/signoff_cte_lane.log; \
	[ "$$(cat build/signoff_cte_lane.rc 2>/dev/null)" = 0 ] || { echo "make signoff: lane sign-off failed"; status=1; }; \
	$(SIGNOFF) run signoff/cte_top.toml -j $(SIGNOFF_CORES) || status=1; \
	for check in four-state scan-flush idle-power flat-timing budget-table clock-insertion check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	if [ "$(SPARES)" = 1 ]; then \
	  $(MAKE) --no-print-directory spare-check || { echo "make signoff: spare-check failed"; status=1; }; \
	else \
	  echo "make signoff: spare-check not run, since SPARES=0 builds no spare cells"; \
	fi; \
	$(MAKE) --no-print-directory db-sums || status=1; \
	exit $$status

# md5 sums of every stage's database and of the lane's views, to find the first
# stage where two builds part
db-sums:
	@mkdir -p build
	@cd build && md5sum $$(ls cte_lane/results/*.odb cte_lane/eco/6_final.odb cte_lane/abstract/*.lib \
	  cte_lane/abstract/cte_lane.lef cte_lane/abstract/cte_lane_slow_mean.txt \
	  cte_top/results/*.odb cte_top/eco/6_final.odb cte_top/eco/6_final.def cte_top/eco/6_final.v) \
	  | tee db_sums.txt

FORCE:

-include flow/*/rules.mk
-include scripts/*.mk
