# functional ECOs on a routed database
# Each level is made by the same rules: a patched copy of the sources, its resynthesis, edits
# found on the start database's netlist, then placement, routing and repair of the edits alone.
# Every stage reruns only when the content of what it reads has changed.
# The copy starts from the sources of release 1.0 in every make, the grade's included.
ECO_FILE_LIST = rtl/files.f
ECO_COPIED = $(ECO_FILE_LIST) $(shell sed -e 's|//.*||' -e 's|\#.*||' $(ECO_FILE_LIST)) tb/lerici_sch_tb.sv tb/first_grant_check.sv tb/read_enable_count.sv \
    $(wildcard tests/unit/*.sv)
ECO_STAGE_FILES = $(FLOW_DIR)/functional_eco.tcl $(FLOW_DIR)/functional_eco_procs.tcl $(BACKEND_FILES)

# patched copy of the sources
# $(1) level, $(2) prefix of its variables, $(3) patches in the order applied, $(4) folder
# of the level when it is not build/$(1)
# The file list of the copy names the copied files, since synthesis would otherwise
# find the originals under the same relative names. Every patch is a prerequisite, so a
# patch that is named but missing stops the copy.
define patched_sources
$(2)_DIR = $(if $(4),$(4),build/$(1))
$(2)_SOURCES = $$($(2)_DIR)/src
$(2)_PATCHES = $(3)

$$($(2)_DIR)/sources.stamp: FORCE $(3)
	@mkdir -p $$(@D)
	$$(call stamp,$$($(2)_PATCHES) $$(ECO_COPIED),)

$$($(2)_SOURCES)/stamp: $$($(2)_DIR)/sources.stamp
	rm -rf $$($(2)_SOURCES) && mkdir -p $$($(2)_SOURCES)
	cp --parents $$(ECO_COPIED) $$($(2)_SOURCES)
	for patch in $$($(2)_PATCHES); do patch -d $$($(2)_SOURCES) -p1 --no-backup-if-mismatch -s < $$$$patch || exit 1; done
	sed 's|^rtl/|$$($(2)_SOURCES)/rtl/|' $$(ECO_FILE_LIST) > $$($(2)_SOURCES)/$$(ECO_FILE_LIST)
	touch $$@

$(1)-sources: $$($(2)_SOURCES)/stamp

# RTL of the patched copy for the own simulations, read once the copy exists
$(2)_RTL_FILES = $$(shell sed -e 's|//.*||' -e 's|\#.*||' $$($(2)_SOURCES)/$$(ECO_FILE_LIST) 2>/dev/null)

.PHONY: $(1)-sources
endef

# $(1) level, $(2) prefix of its variables, $(3) results folder of the start database,
# $(4) patches in the order applied, $(5) script that writes the edits, $(6) results
# folder of the level when it is not build/$(1)
define functional_eco
$(call patched_sources,$(1),$(2),$(4),$(6))
$(2)_RESYNTH = $$($(2)_DIR)/resynth
$(2)_FINAL = $$($(2)_DIR)/final
$(2)_START = $(3)/finish.odb
$(2)_NETLIST = $(3)/final/$$(DESIGN_NAME).v
$(2)_EDITS = $$($(2)_DIR)/edits.tcl
$(2)_GDS = $$($(2)_FINAL)/$$(DESIGN_NAME).gds
$(2)_DEF = $$($(2)_FINAL)/$$(DESIGN_NAME).def
$(2)_VERILOG = $$($(2)_FINAL)/$$(DESIGN_NAME).v

# resynthesis of the patched RTL, which equivalence compares with the ECO netlist
$(1)-synth: $$($(2)_SOURCES)/stamp
	$$(MAKE) RESULTS_DIR=$$($(2)_RESYNTH) RTL_FILE_LIST=$$($(2)_SOURCES)/$$(ECO_FILE_LIST) synth

# unit benches of the patched copy, in a make of their own that reads its file list
$(1)-unit-bench: $$($(2)_SOURCES)/stamp
	$$(MAKE) unit-bench SIM_RTL_FILES="$$($(2)_RTL_FILES)" UNIT_DIR=$$($(2)_SOURCES)/tests/unit SIM_LOG_DIR=build/sim/$(1)

# edits found on the routed netlist of the start database
$$($(2)_DIR)/edits.stamp: FORCE | $$($(2)_START)
	@mkdir -p $$(@D)
	$$(call stamp,$(3)/finish.stamp $(5) $$(SCRIPTS_DIR)/eco1_edits.py,LIB_FILES)

$$($(2)_EDITS): $$($(2)_DIR)/edits.stamp
	python3 $(5) --netlist $$($(2)_NETLIST) --liberty $$(LIB_FILES) \
	    --output $$@.new --report $$($(2)_DIR)/edits.txt
	mv $$@.new $$@

# edits placed and routed, then repaired and filled
$(2)_ENV = RESULTS_DIR=$$($(2)_DIR) ECO_NAME=$(1) ECO_START=$$($(2)_START) ECO_EDITS=$$($(2)_EDITS) \
    ECO_START_CELLS=$$($(2)_DIR)/start_cells.txt
$$($(2)_DIR)/$(1)_route.stamp: FORCE | $$($(2)_EDITS)
	$$(call stamp,$(3)/finish.stamp $$($(2)_DIR)/edits.stamp $$($(2)_EDITS) $$(ECO_STAGE_FILES),$$(ECO_VARS))

$$($(2)_DIR)/$(1)_route.odb: $$($(2)_DIR)/$(1)_route.stamp
	@start=$$$$(date +%s); \
	$$($(2)_ENV) $$(PNR_RUN) $$($(2)_DIR)/$(1)_route.log $$(FLOW_DIR)/functional_eco.tcl > /dev/null \
	    || { tail -20 $$($(2)_DIR)/$(1)_route.log; exit 1; }; \
	echo "$(1) route $$$$(( $$$$(date +%s) - start )) s" | tee -a $$($(2)_DIR)/times.txt

$$($(2)_DIR)/finish.stamp: FORCE | $$($(2)_DIR)/$(1)_route.odb
	$$(call stamp,$$($(2)_DIR)/$(1)_route.stamp $$(FLOW_DIR)/functional_eco_repair.tcl,)

$$($(2)_DIR)/finish.odb: $$($(2)_DIR)/finish.stamp
	@start=$$$$(date +%s); \
	$$($(2)_ENV) $$(PNR_RUN) $$($(2)_DIR)/$(1).log $$(FLOW_DIR)/functional_eco_repair.tcl > /dev/null \
	    || { tail -20 $$($(2)_DIR)/$(1).log; exit 1; }; \
	echo "$(1) repair $$$$(( $$$$(date +%s) - start )) s" | tee -a $$($(2)_DIR)/times.txt

$$($(2)_DIR)/gds.stamp: FORCE | $$($(2)_DIR)/finish.odb
	$$(call stamp,$$($(2)_DIR)/finish.stamp $$(SCRIPTS_DIR)/merge_gds.py,GDS_FILES)

$$($(2)_GDS): $$($(2)_DIR)/gds.stamp
	$$(PYTHON_EXE) $$(SCRIPTS_DIR)/merge_gds.py --def $$($(2)_DEF) --lyt $$(KLAYOUT_TECH) --lef $$(LEF_FILES) \
	    --gds $$(GDS_FILES) --allow-empty '$$(GDS_ALLOW_EMPTY)' --top $$(DESIGN_NAME) --output $$@ \
	    > $$($(2)_DIR)/gds.log 2>&1 || { tail -5 $$($(2)_DIR)/gds.log; exit 1; }

$(1): $$($(2)_GDS) $(1)-synth

# the ECO's cells highlighted over the macros, reduced to a small file
$(2)_CELLS_PICTURE = $$($(2)_FINAL)/$$(DESIGN_NAME)_$(1)_cells.png
$(1)-cells-picture: $$($(2)_CELLS_PICTURE)
$$($(2)_DIR)/%_picture.stamp: FORCE | $$($(2)_DIR)/finish.odb
	$$(call stamp,$$($(2)_DIR)/finish.stamp $$(FLOW_DIR)/$$*_picture.tcl,$(2)_PICTURE_FLOPS $(2)_PICTURE_AREA $(2)_PICTURE_RESOLUTION)
$$($(2)_CELLS_PICTURE): $$($(2)_DIR)/functional_eco_picture.stamp
	DEF_FILE=$$($(2)_DEF) PICTURE=$$($(2)_DIR)/cells_full.png PICTURE_RESOLUTION=$$(or $$($(2)_PICTURE_RESOLUTION),0.15) \
	    ECO_NAME=$(1) ECO_PICTURE_FLOPS='$$($(2)_PICTURE_FLOPS)' ECO_PICTURE_AREA='$$($(2)_PICTURE_AREA)' \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init $$(FLOW_DIR)/functional_eco_picture.tcl \
	    > $$($(2)_DIR)/cells_picture.log 2>&1
	@test -s $$($(2)_DIR)/cells_full.png || { tail -5 $$($(2)_DIR)/cells_picture.log; exit 1; }
	convert $$($(2)_DIR)/cells_full.png -resize 40% -colors 48 $$@

# routed ECO layout, small picture without the supply straps
$(2)_PICTURE = $$($(2)_FINAL)/$$(DESIGN_NAME)_small.png
$(1)-pictures: $$($(2)_PICTURE) $$($(2)_CELLS_PICTURE)
$$($(2)_PICTURE): $$($(2)_DIR)/layout_picture.stamp
	DEF_FILE=$$($(2)_DEF) PICTURE=$$@ PICTURE_RESOLUTION=0.6 PICTURE_HIDDEN_LAYERS="M8 M9" \
	    $$(PICTURE_RUN) > $$($(2)_DIR)/small_picture.log 2>&1
	@test -s $$@ || { tail -5 $$($(2)_DIR)/small_picture.log; exit 1; }

# own checks of the routed ECO database, in a make of their own so that the
# patched copy's file list is read once it exists
$(1)-checks:
	$$(MAKE) -k $$($(2)_CHECK_VARS) $$($(2)_OWN_CHECKS)

.PHONY: $(1) $(1)-synth $(1)-unit-bench $(1)-cells-picture $(1)-pictures $(1)-checks
endef

# hand-off views of a level made on a routed database, by the scripts of the 1.0 views
# $(1) level, $(2) prefix of its variables, which give its folder and GDS
define level_handoff
$(2)_HANDOFF = $$($(2)_DIR)/handoff
$(2)_HANDOFF_RUN = RESULTS_DIR=$$($(2)_DIR) HANDOFF_DIR=$$($(2)_HANDOFF) $$(PNR_RUN)
$(2)_HANDOFF_VIEWS = $$($(2)_HANDOFF)/$$(DESIGN_NAME).gds $$($(2)_HANDOFF)/$$(DESIGN_NAME).lef \
    $$(foreach corner,$$(HANDOFF_CORNERS),$$($(2)_HANDOFF)/$$(DESIGN_NAME)_$$(corner).lib) \
    $$($(2)_HANDOFF)/$$(DESIGN_NAME)_shift.sdc

$$($(2)_HANDOFF)/$$(DESIGN_NAME).lef: $$($(2)_DIR)/finish.odb $$(FLOW_DIR)/handoff.tcl $$(FLOW_DIR)/common.tcl
	@mkdir -p $$(@D)
	$$($(2)_HANDOFF_RUN) $$(@D)/layout.log $$(FLOW_DIR)/handoff.tcl > /dev/null || { tail -20 $$(@D)/layout.log; exit 1; }
	@for view in $$(DESIGN_NAME).v $$(DESIGN_NAME).spef $$(DESIGN_NAME)_func.sdc; do \
	    test -s $$(@D)/$$$$view || { echo "$$(@D)/$$$$view was not written"; exit 1; }; done

$$($(2)_HANDOFF)/$$(DESIGN_NAME)_%.lib: $$($(2)_DIR)/finish.odb $$(FLOW_DIR)/handoff.tcl $$(FLOW_DIR)/common.tcl $$(HANDOFF_SDC)
	@mkdir -p $$(@D)
	HANDOFF_CORNER=$$* LIB_FILES="$$(HANDOFF_LIB_FILES_$$*)" SDC_FILE=$$(HANDOFF_SDC) \
	    $$($(2)_HANDOFF_RUN) $$(@D)/$$*.log $$(FLOW_DIR)/handoff.tcl > /dev/null || { tail -20 $$(@D)/$$*.log; exit 1; }

$$($(2)_HANDOFF)/$$(DESIGN_NAME)_shift.sdc: $$($(2)_DIR)/finish.odb $$(FLOW_DIR)/handoff.tcl $$(FLOW_DIR)/common.tcl $$(SHIFT_SDC_FILE)
	@mkdir -p $$(@D)
	HANDOFF_MODE=shift SDC_FILE=$$(SHIFT_SDC_FILE) \
	    $$($(2)_HANDOFF_RUN) $$(@D)/shift.log $$(FLOW_DIR)/handoff.tcl > /dev/null || { tail -20 $$(@D)/shift.log; exit 1; }

$$($(2)_HANDOFF)/$$(DESIGN_NAME).gds: $$($(2)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)-handoff: $$($(2)_HANDOFF_VIEWS)

# the ECO views loaded back by the checks of the 1.0 views, which must not
# rebuild them from the 1.0 database
$(1)-handoff-check: $$($(2)_HANDOFF_VIEWS)
	$$(MAKE) HANDOFF_DIR=$$($(2)_HANDOFF) -o $$(RESULTS_DIR)/finish.odb -o $$(HANDOFF_SDC) -o $$(FINAL_GDS) handoff-check

.PHONY: $(1)-handoff $(1)-handoff-check
endef

# release 1.1: the pass-disable register, on the routed 1.0 database
ECO1_PICTURE_FLOPS = *pass_disable_q* {*wdata_q\[1[2-5]\]*}
ECO1_OWN_CHECKS = backend-checks scan-shift four-state unit-bench first-grant read-enables register-reset-case
$(eval $(call functional_eco,eco1,ECO1,$(RESULTS_DIR),$(sort $(wildcard eco/eco1/*.patch)),$(SCRIPTS_DIR)/eco1_edits.py))
$(eval $(call level_handoff,eco1,ECO1))

# release 1.2: the register write after a reg_clk reset, on the routed 1.1 database
ECO2_PICTURE_FLOPS = *cut_off_q*
ECO2_BENCH_CASES = write-spacing-fails clock-bound-fails clock-monitor-fails reset-window-fails
ECO2_OWN_CHECKS = backend-checks scan-shift four-state unit-bench first-grant read-enables $(ECO2_BENCH_CASES)
$(eval $(call functional_eco,eco2,ECO2,$(ECO1_DIR),$(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)),$(SCRIPTS_DIR)/eco2_edits.py))
$(eval $(call level_handoff,eco2,ECO2))

# the 1.2 bench's cases outside the sign-off runs, each expected to fail
eco2-bench-cases: $(ECO2_SOURCES)/stamp
	$(MAKE) -k $(ECO2_CHECK_VARS) $(ECO2_BENCH_CASES)

.PHONY: eco2-bench-cases

# release 1.4: reg_ack held back during a clk reset, on the routed 1.2 database, and in the
# 1 GHz grade on the routed grade, by the same rules with the grade's settings
ECO3_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) $(sort $(wildcard eco/eco3/*.patch))
ECO3_PICTURE_FLOPS = *u_clk_reset_copy* *done_fresh_q* *finish_q*
# the south band around the register port, since the whole block shows the new cells as a dot
ECO3_PICTURE_AREA = 44 0 80 14
ECO3_PICTURE_RESOLUTION = 0.02
ECO3_BASE = $(if $(filter 1ghz,$(GRADE)),$(RESULTS_DIR),$(ECO2_DIR))
ECO3_LEVEL_DIR = $(if $(filter 1ghz,$(GRADE)),build/1ghz_eco3,build/eco3)
$(eval $(call functional_eco,eco3,ECO3,$(ECO3_BASE),$(ECO3_PATCHES),$(SCRIPTS_DIR)/eco3_edits.py,$(ECO3_LEVEL_DIR)))
$(eval $(call level_handoff,eco3,ECO3))

# the abstract of each 1.4 level against that of its base, line for line
ECO3_BASE_LEF = $(if $(filter 1ghz,$(GRADE)),$(HANDOFF_LEF),$(ECO2_HANDOFF)/$(DESIGN_NAME).lef)
eco3-abstract-check: eco3-handoff $(ECO3_BASE_LEF)
	cmp $(ECO3_BASE_LEF) $(ECO3_HANDOFF)/$(DESIGN_NAME).lef
	@echo "abstract: the LEF of $(ECO3_DIR) equals that of its base"

# the check seen to fail on the 1.2 database, which has no copy, and with a bound of 400 ps
reset-assertion-check-fails: $(ECO2_DIR)/finish.odb reset-assertion-check
	$(call reset_assertion,$(ECO2_DIR))
	! $(CHECK_RESET_ASSERTION) --bound-ps $(CLOCK_PERIOD_PS) --report $(ECO2_DIR)/reset_assertion.rpt
	! $(CHECK_RESET_ASSERTION) --bound-ps 400 --report $(RESET_ASSERTION_DIR)/reset_assertion.rpt

.PHONY: eco3-abstract-check reset-assertion-check-fails

# the 1.4 bench's cases outside the sign-off runs, each expected to fail
# Back-to-back writes are acknowledged eight reg_clk periods apart from release 1.4, so the write
# spacing case asks for nine.
ECO3_BENCH_CASES = write-spacing-fails clock-bound-fails clock-monitor-fails reset-window-fails init-bound-fails
eco3-bench-cases: $(ECO3_SOURCES)/stamp
	$(MAKE) -k $(ECO3_CHECK_VARS) WRITE_SPACING_FAILS_PERIODS=9 $(ECO3_BENCH_CASES)

.PHONY: eco3-bench-cases

# the patched copy of the eco4 RTL, which the new implementations of both grades read
ECO4_PATCHES = $(ECO3_PATCHES) eco/eco4/rtl.patch eco/eco4/bench.patch
$(eval $(call patched_sources,eco4,ECO4,$(ECO4_PATCHES),build/eco4))

# the patched copy of the eco5 RTL, the eco4 patches followed by the new picker rule, which
# the new implementations of both grades read
ECO5_PATCHES = $(ECO4_PATCHES) eco/eco5/rtl.patch eco/eco5/bench.patch
$(eval $(call patched_sources,eco5,ECO5,$(ECO5_PATCHES),build/eco5))
