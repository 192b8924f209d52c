# Spare cells in each level's final database, included by the top Makefile

SPARE_CHECK = COMMON_FLOW_DIR=$(CURDIR)/flow/common openroad -no_init -no_splash -exit -threads 1 scripts/spare_check.tcl
SPARE_WORK := build/spare_check

.PHONY: spare-check spare-check-bad-input spare-images

spare-check:
	mkdir -p $(SPARE_WORK)
	set -o pipefail; SPARE_LEVEL=cte_lane SPARE_DB=$(LANE_ECO)/6_final.odb SPARE_PLAN=flow/cte_lane/spares.txt \
	  $(SPARE_CHECK) 2>&1 | tee $(SPARE_WORK)/cte_lane.log
	grep -q "^SPARE-CHECK PASS" $(SPARE_WORK)/cte_lane.log
	set -o pipefail; SPARE_LEVEL=cte_top SPARE_DB=$(TOP_ECO)/6_final.odb SPARE_PLAN=flow/cte_top/spares.txt \
	  $(SPARE_CHECK) 2>&1 | tee $(SPARE_WORK)/cte_top.log
	grep -q "^SPARE-CHECK PASS" $(SPARE_WORK)/cte_top.log

# The check once on each bad input, made from the lane's final database: a spare
# removed and one moved out of its region
spare-check-bad-input:
	mkdir -p $(SPARE_WORK)
	@for case in tests/cases/spares_removed.tcl tests/cases/spares_moved.tcl; do \
	  log=$(SPARE_WORK)/$$(basename $$case .tcl).log; \
	  if SPARE_LEVEL=cte_lane SPARE_DB=$(LANE_ECO)/6_final.odb SPARE_PLAN=flow/cte_lane/spares.txt \
	      SPARE_MUTATE=$$case $(SPARE_CHECK) > $$log 2>&1; then \
	    cat $$log; echo "CHECK FAIL: passed on $$case"; exit 1; fi; \
	  grep -q "^SPARE-CHECK FAIL" $$log || { cat $$log; echo "CHECK FAIL: no verdict on $$case"; exit 1; }; \
	  grep "^  \|^SPARE-CHECK" $$log; \
	done

# Pictures of both levels with their spare groups in red, for the integration notes
SPARE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SPARE_IMAGE = COMMON_FLOW_DIR=$(CURDIR)/flow/common PLATFORM_DIR=$(SPARE_PLATFORM) \
  openroad -no_init -no_splash -exit -threads 1 scripts/spare_image.tcl

spare-images: $(SPARE_WORK)/cte_lane_spares.png $(SPARE_WORK)/cte_top_spares.png

$(SPARE_WORK)/cte_lane_spares.png: $(LANE_ECO)/6_final.odb flow/cte_lane/spares.txt scripts/spare_image.tcl flow/common/layout_image.py
	mkdir -p $(@D)
	SPARE_DB=$< SPARE_PLAN=flow/cte_lane/spares.txt SPARE_IMAGE=$@ \
	  SPARE_LEFS="$(SPARE_PLATFORM)/lef/sg13g2_tech.lef $(SPARE_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef)" \
	  $(SPARE_IMAGE)

$(SPARE_WORK)/cte_top_spares.png: $(TOP_ECO)/6_final.odb flow/cte_top/spares.txt scripts/spare_image.tcl flow/common/layout_image.py
	mkdir -p $(@D)
	SPARE_DB=$< SPARE_PLAN=flow/cte_top/spares.txt SPARE_IMAGE=$@ \
	  SPARE_LEFS="$(SPARE_PLATFORM)/lef/sg13g2_tech.lef $(SPARE_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_LANE_LEF)" \
	  $(SPARE_IMAGE)
