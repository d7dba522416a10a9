ifneq ($(filter 1ghz 1ghz-eco4 1ghz-eco5,$(GRADE)),)

# 1 GHz grade
# The constraints are those of 850 MHz with the clk period and the one-period bounds at
# 1000 ps, generated so that every other line stays the same. Each level of the grade has
# a folder of its own, build/1ghz for release 1.3 and build/1ghz_eco4 and build/1ghz_eco5
# for the new implementations, whose RTL and bench period flow/implementation.mk gives.
GRADE_DIR = build/$(subst -,_,$(GRADE))
RESULTS_DIR = $(GRADE_DIR)/flow
SDC_FILE = $(GRADE_DIR)/constraints/func.sdc
SHIFT_SDC_FILE = $(GRADE_DIR)/constraints/shift.sdc
CLOCK_PERIOD_PS = 1000

# the 1.3 level: the RTL of release 1.2, the patched copy that the second ECO builds
ifeq ($(GRADE),1ghz)
RTL_FILE_LIST = build/eco2/src/rtl/files.f
BENCH_PERIOD_NS = 0.994
endif

# settings of the grade's layout
# Timing repair at 1.0 ns removes scan enable buffers and leaves nets of up to 66 loads.
SCAN_ENABLE_KEEP = 1
# Synthesis at 1.0 ns maps 19% of the cells to SLVT by its own estimate; after the tree
# those whose paths keep the slack go back to LVT.
VT_RECOVERY_STEPS = 200 150 100 80 60 50
# In the 1.8 level the accept paths run from the arbiters' grant and loss-count registers
# across the die into the pickers, while the paths into those registers keep over 150 ps,
# so they are clocked 50 ps early. The skew stays within the 80 ps of the specification.
ifeq ($(GRADE),1ghz-eco5)
CLOCK_EARLY_REGISTERS = g_output*.u_arbiter.grant_* g_output*.u_arbiter.loss_count* g_output*.u_arbiter.long_loss_count*
CLOCK_EARLY_PS = 50
endif

# sdc of the grade
GRADE_PERIOD_EDIT = -e 's/^\(create_clock -name clk -period\) 1176 /\1 $(CLOCK_PERIOD_PS) /' \
    -e 's/^set_max_delay 1176 /set_max_delay $(CLOCK_PERIOD_PS) /'
define grade_constraints
	@mkdir -p $(dir $(2))
	sed $(GRADE_PERIOD_EDIT) $(1) > $(2).new
	@if grep -n '1176' $(2).new; then echo "$(2): a 1176 ps figure is left"; exit 1; fi
	@test $$(grep -c -e '-period $(CLOCK_PERIOD_PS) ' -e '^set_max_delay $(CLOCK_PERIOD_PS) ' $(2).new) -eq $$(grep -c '1176 ' $(1)) \
	    || { echo "$(2): not every 1176 ps figure became $(CLOCK_PERIOD_PS) ps"; exit 1; }
	mv $(2).new $(2)
endef

$(SDC_FILE): constraints/func.sdc flow/grade_1ghz.mk
	$(call grade_constraints,$<,$@)
$(SHIFT_SDC_FILE): constraints/shift.sdc flow/grade_1ghz.mk
	$(call grade_constraints,$<,$@)
grade-constraints: $(SDC_FILE) $(SHIFT_SDC_FILE)

# the generator seen to fail on a period written in another form
GRADE_BAD_SDC = $(GRADE_DIR)/bad/func.sdc
grade-constraints-fails:
	@mkdir -p $(dir $(GRADE_BAD_SDC))
	sed 's/-period 1176 /-period 1176.0 /' constraints/func.sdc > $(GRADE_BAD_SDC)
	! $(MAKE) --no-print-directory GRADE=1ghz grade-bad-constraints
grade-bad-constraints:
	$(call grade_constraints,$(GRADE_BAD_SDC),$(GRADE_DIR)/bad/func_1ghz.sdc)

$(RESULTS_DIR)/synth.stamp: $(SDC_FILE) $(SHIFT_SDC_FILE)

.PHONY: grade-constraints grade-constraints-fails grade-bad-constraints

else

# targets of the 1 GHz grade
# Each runs in a make of its own that reads the grade's settings, once the 1.2 sources
# have been patched.
GRADE_1GHZ_LEVEL = $(DESIGN_NAME)_1ghz
GRADE_1GHZ_MAKE = $(MAKE) GRADE=1ghz SIGNOFF_OUT=build/signoff/$(GRADE_1GHZ_LEVEL) SIM_LOG_DIR=build/sim/1ghz \
    BENCH_DIR=build/eco2/src/tb UNIT_DIR=build/eco2/src/tests/unit
GRADE_1GHZ_OWN_CHECKS = backend-checks scan-shift four-state unit-bench first-grant read-enables

1ghz: eco2-sources
	$(GRADE_1GHZ_MAKE) gds layout-picture small-picture overview-picture
1ghz-place: eco2-sources
	$(GRADE_1GHZ_MAKE) repair
1ghz-checks: eco2-sources
	$(GRADE_1GHZ_MAKE) -k $(GRADE_1GHZ_OWN_CHECKS)
1ghz-bench-hang: eco2-sources
	$(GRADE_1GHZ_MAKE) bench-hang
1ghz-%: eco2-sources
	$(GRADE_1GHZ_MAKE) $*

# hand-off views of the grade and their load-back, by the rules of the 850 MHz views
# The views are named one by one, since the hand-off target also builds the other levels' views.
1ghz-handoff: eco2-sources
	$(GRADE_1GHZ_MAKE) $(patsubst $(RESULTS_DIR)/%,build/1ghz/flow/%,$(HANDOFF_VIEWS))
1ghz-handoff-check: eco2-sources
	$(GRADE_1GHZ_MAKE) handoff-check
handoff: 1ghz-handoff

# the grade's abstract against that of 1.2, line for line, and the comparison seen to
# fail on a pin moved by one track
GRADE_1GHZ_LEF = build/1ghz/flow/handoff/$(DESIGN_NAME).lef
RELEASE_1_2_LEF = build/eco2/handoff/$(DESIGN_NAME).lef
1ghz-abstract-check: 1ghz-handoff $(RELEASE_1_2_LEF)
	cmp $(RELEASE_1_2_LEF) $(GRADE_1GHZ_LEF)
	@echo "abstract: the LEF of the 1 GHz grade equals that of release 1.2"
1ghz-abstract-check-fails: 1ghz-handoff
	sed '/^  PIN gnt_link\[0\]$$/,/^  END gnt_link\[0\]$$/ s/RECT  0 6.432 0.084 6.456/RECT  0 6.480 0.084 6.504/' $(GRADE_1GHZ_LEF) > build/1ghz/moved_pin.lef
	! cmp -s $(GRADE_1GHZ_LEF) build/1ghz/moved_pin.lef
	! cmp $(RELEASE_1_2_LEF) build/1ghz/moved_pin.lef

# the grade's lock, bench and placement in CI
# The patched sources are made before the CI jobs start, so this job reads them only.
ci-grade:
	$(GRADE_1GHZ_MAKE) repair
	$(GRADE_1GHZ_MAKE) check-floorplan
	$(GRADE_1GHZ_MAKE) equiv
	$(GRADE_1GHZ_MAKE) grade-constraints-fails
	$(GRADE_1GHZ_MAKE) bench-hang
	signoff run signoff/$(GRADE_1GHZ_LEVEL).toml --only lock,design,bench --out build/signoff_ci_1ghz
	signoff run signoff/$(GRADE_1GHZ_LEVEL).toml --early build/1ghz/flow/repair.def

.PHONY: 1ghz 1ghz-place 1ghz-checks 1ghz-bench-hang 1ghz-handoff 1ghz-handoff-check 1ghz-abstract-check \
    1ghz-abstract-check-fails ci-grade

endif
