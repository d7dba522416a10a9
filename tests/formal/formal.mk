FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= build/formal
FORMAL_SOURCES = $(FORMAL_BUILD)/src
FORMAL_RTL = $(wildcard rtl/*.sv)
FORMAL_PATCHES = eco/eco1/rtl.patch eco/eco2/rtl.patch
FORMAL_TIMEOUT ?= 100

# the mutant of register_port.sv:195 that the 1.2 mutant run left, state_q[1] stuck at 1
MUTANT_LINE ?= 195
MUTANT_BIT ?= 1
MUTANT_RUN ?= survivor
MUTANT_TASK ?= port_1_2

# release 1.4: the mutant at line 221, and the harness drives the port's clk_reset_copy_n
FORMAL_ECO3 = FORMAL_BUILD=$(FORMAL_BUILD)/eco3 FORMAL_PATCHES="$(FORMAL_PATCHES) eco/eco3/rtl.patch" \
    MUTANT_LINE=221 MUTANT_TASK=port_1_4

# release 1.2 sources
$(FORMAL_SOURCES)/stamp: $(FORMAL_RTL) $(FORMAL_PATCHES)
	rm -rf $(FORMAL_SOURCES) && mkdir -p $(FORMAL_SOURCES)
	cp --parents $(FORMAL_RTL) $(FORMAL_SOURCES)
	for patch in $(FORMAL_PATCHES); do patch -d $(FORMAL_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# equivalence of the mutant with the 1.2 register port, by k-induction
# Anything but a full proof fails, an induction left open and a time-out included.
mutant-proof: $(FORMAL_SOURCES)/stamp
	rm -rf $(FORMAL_BUILD)/$(MUTANT_RUN) && mkdir -p $(FORMAL_BUILD)/$(MUTANT_RUN)
	python3 $(FORMAL_DIR)/mutant.py --rtl $(FORMAL_SOURCES)/rtl --line $(MUTANT_LINE) --bit $(MUTANT_BIT) --out $(FORMAL_BUILD)/$(MUTANT_RUN)
	cp $(FORMAL_DIR)/register_port.sby $(FORMAL_DIR)/register_port_proof.sv $(FORMAL_BUILD)/$(MUTANT_RUN)
	@cd $(FORMAL_BUILD)/$(MUTANT_RUN) && { timeout $(FORMAL_TIMEOUT) sby -f -d register_port register_port.sby $(MUTANT_TASK) > sby.log 2>&1; echo $$? > sby.rc; }
	@grep -E 'summary: (engine_0 \(|successful|counterexample|  failed)|DONE' \
	    $(FORMAL_BUILD)/$(MUTANT_RUN)/sby.log | sed 's/^SBY [0-9:]* //'
	@test "$$(cat $(FORMAL_BUILD)/$(MUTANT_RUN)/sby.rc)" = 0 \
	    && grep -q 'successful proof by k-induction' $(FORMAL_BUILD)/$(MUTANT_RUN)/sby.log \
	    && grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$(MUTANT_RUN)/sby.log \
	    || { echo "mutant proof: FAIL, see $(FORMAL_BUILD)/$(MUTANT_RUN)/sby.log"; exit 1; }
	@echo "mutant proof: pass, state_q[$(MUTANT_BIT)] stuck at 1 changes no output or register"

# state_q[0] stuck at 1 in the same decode never clears the request, so the proof must
# end in a counterexample from the start state, not in an error or an open induction
mutant-proof-fails:
	rm -rf $(FORMAL_BUILD)/check
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof MUTANT_BIT=0 MUTANT_RUN=check
	grep -q 'returned FAIL for basecase' $(FORMAL_BUILD)/check/sby.log
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/check/sby.log

mutant-proof-eco3:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof $(FORMAL_ECO3)

mutant-proof-eco3-fails:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-fails $(FORMAL_ECO3)

.PHONY: mutant-proof mutant-proof-fails mutant-proof-eco3 mutant-proof-eco3-fails
