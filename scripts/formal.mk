# Equivalence proofs of surviving mutants against the RTL, and bad inputs for them

FORMAL_BUILD ?= build/formal
FORMAL_PROOFS := top24 top11 lane92 lane96 lane99

# Tasks beside proof: the far end of the CORDIC iteration range, and mutant 11 with no
# minimum reset length
FORMAL_TASKS_top24 := iterations14
FORMAL_TASKS_top11 := short_reset

.PHONY: formal formal-bad-inputs $(addprefix formal-,$(FORMAL_PROOFS))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

# $(1) workspace, $(2) patches that make the mutated copy. The copy's modules, and its
# stand-ins for cut-out modules, get the prefix gate_, so that both designs elaborate side
# by side in one read_slang call. The configuration is the one named before the first _.
define formal_workspace
	rm -rf $(FORMAL_BUILD)/$(1)
	mkdir -p $(FORMAL_BUILD)/$(1)/gold $(FORMAL_BUILD)/$(1)/gate $(FORMAL_BUILD)/$(1)/formal
	cp rtl/*.sv $(FORMAL_BUILD)/$(1)/gold/
	cp rtl/*.sv $(FORMAL_BUILD)/$(1)/gate/
	for change in $(2); do patch -s -p2 -d $(FORMAL_BUILD)/$(1)/gate < $$change || exit 1; done
	cp formal/* $(FORMAL_BUILD)/$(1)/formal/
	cp formal/stub_*.sv $(FORMAL_BUILD)/$(1)/gate/
	sed -i -E 's/\bcte_([a-z0-9_]+)\b/gate_cte_\1/g' $(FORMAL_BUILD)/$(1)/gate/*.sv
	cp formal/mutant_$(firstword $(subst _, ,$(1))).sby $(FORMAL_BUILD)/$(1)/proof.sby
endef

# $(1) workspace, $(2) task, $(3) PASS for a proof, FAIL for a bad input
define formal_run
	cd $(FORMAL_BUILD)/$(1) && TMPDIR=/tmp sby -j 1 -f proof.sby $(2) > sby.log 2>&1; \
	  grep -E "summary: +(engine|successful|failed assertion)|DONE \(" sby.log | sed 's/^SBY [0-9:]* //'; \
	  tasks=$$(grep -c "DONE (" sby.log); \
	  [ $$tasks -gt 0 ] && [ $$tasks = $$(grep -c "DONE ($(3)," sby.log) ] || { echo "FORMAL FAIL: $(1) $(2), expected $(3)"; exit 1; }; \
	  echo "FORMAL PASS: $(1) $(2) gave $(3)"
endef

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	$(call formal_workspace,$*,tests/cases/mutant_$*.patch)
	$(call formal_run,$*,proof $(FORMAL_TASKS_$*),PASS)

# Each proof once on a bad input: a change that does reach the ports, and for mutant 92 a
# reset shorter than one clk cycle. Each must end in a counterexample. Mutant 11 needs no
# such bound, because the core reset synchronizer holds its output low for two more edges.
# The clock-enable changes show only after a bin or a beat has passed, so their runs take a
# reset of one edge to keep the counterexample within the depth.
formal-bad-inputs:
	$(call formal_workspace,top24_bad,tests/cases/formal_bad_top24.patch)
	$(call formal_run,top24_bad,proof,FAIL)
	$(call formal_workspace,top11_bad,tests/cases/mutant_top11.patch tests/cases/formal_bad_top11.patch)
	$(call formal_run,top11_bad,proof,FAIL)
	$(call formal_workspace,lane92_bad,tests/cases/formal_bad_lane92.patch)
	$(call formal_run,lane92_bad,proof,FAIL)
	$(call formal_workspace,lane92_short,tests/cases/mutant_lane92.patch)
	$(call formal_run,lane92_short,short_reset,FAIL)
	$(call formal_workspace,lane96_bad,tests/cases/formal_bad_lane96.patch)
	$(call formal_run,lane96_bad,quick_reset,FAIL)
	$(call formal_workspace,lane99_bad,tests/cases/formal_bad_lane99.patch)
	$(call formal_run,lane99_bad,quick_reset,FAIL)
