# levels implemented anew from synthesis, with the spare islands placed before the tree
# Each level is a GRADE of its own with a folder build/GRADE, hyphens as underscores, and
# one set of rules serves them all.
IMPLEMENTATION_GRADES = compact eco4 1ghz-eco4 eco5 1ghz-eco5

ifneq ($(filter $(IMPLEMENTATION_GRADES),$(GRADE)),)
RESULTS_DIR = build/$(subst -,_,$(GRADE))/flow

# area-recovered derivative
# The RTL is that of release 1.4, the patched copy that the third ECO builds, taken
# through the whole flow with the settings of flow/settings_compact.mk.
ifeq ($(GRADE),compact)
include flow/settings_compact.mk
RTL_FILE_LIST = build/eco3/src/rtl/files.f
SETTINGS_FILES = $(FLOW_DIR)/settings.mk $(FLOW_DIR)/settings_compact.mk
BUMPS_FILE = signoff/bumps_compact.toml
endif

# the eco4 and eco5 RTL at 850 MHz with the settings of release 1.0, and in the 1 GHz grade
# with the settings and constraints of flow/grade_1ghz.mk
ifneq ($(filter eco4 1ghz-eco4,$(GRADE)),)
RTL_FILE_LIST = build/eco4/src/rtl/files.f
endif
ifneq ($(filter eco5 1ghz-eco5,$(GRADE)),)
RTL_FILE_LIST = build/eco5/src/rtl/files.f
# The scan enable buffers are kept from repair, and with BUFx4 the nets between the
# upper levels of the tree reached 320.1 ps of slew at SS in the 1 GHz level and 333.5 ps
# in the 850 MHz one, against 320 ps.
SCAN_ENABLE_BUFFER = BUFx6f_ASAP7_75t_L
endif
ifeq ($(GRADE),eco5)
# Cells that the repairs after the tree moved came to 20.17 um from every island of the
# 850 MHz level with the islands placed to cover 19.5 um, against the 20 um of the
# specification, so its islands cover 19 um.
SPARE_PLACE_REACH = 19
endif
ifneq ($(filter eco4 eco5,$(GRADE)),)
# Timing repair of the eco4 netlist at 850 MHz removes scan enable buffers and leaves nets of
# up to 67 loads, as at 1 GHz and in the derivative. The eco5 level takes the same setting.
SCAN_ENABLE_KEEP = 1
endif
ifneq ($(filter 1ghz-eco4 1ghz-eco5,$(GRADE)),)
BENCH_PERIOD_NS = 1.0
endif

# spare islands placed after detailed placement and before the tree
export TREE_START_STAGE = spare
$(RESULTS_DIR)/spare.stamp: FORCE | $(RESULTS_DIR)/repair.odb
	$(call stamp,$(RESULTS_DIR)/repair.stamp $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/functional_eco_procs.tcl \
	    $(BACKEND_FILES),$(SPARE_VARS))

$(RESULTS_DIR)/spare.odb: $(RESULTS_DIR)/spare.stamp
	@start=$$(date +%s); \
	SPARE_BEFORE_TREE=1 SPARE_BASE=$(RESULTS_DIR)/repair.odb ECO_NAME=spare ECO_START_CELLS=$(RESULTS_DIR)/spare_start_cells.txt \
	    $(PNR_RUN) $(RESULTS_DIR)/spare.log $(FLOW_DIR)/spare_cells.tcl > /dev/null \
	    || { tail -20 $(RESULTS_DIR)/spare.log; exit 1; }; \
	echo "spare $$(( $$(date +%s) - start )) s" | tee -a $(RESULTS_DIR)/times.txt

spare-place: $(RESULTS_DIR)/spare.odb

# pins in the order and on the layers of the 1.0 placement, which every later level keeps
FLOORPLAN_CHECK_ARGS = --pin-order build/flow/repair.def

# the pin order seen to fail on a copy of the placement with one west pin moved to M6
check-pin-order-fails: $(RESULTS_DIR)/repair.odb
	awk '/^PINS/ {inside = 1} inside && !moved && / LAYER M4 / {sub(/ LAYER M4 /, " LAYER M6 "); moved = 1} {print}' \
	    $(RESULTS_DIR)/repair.def > $(RESULTS_DIR)/moved_pin.def
	! cmp -s $(RESULTS_DIR)/repair.def $(RESULTS_DIR)/moved_pin.def
	! python3 $(SCRIPTS_DIR)/check_floorplan.py --def $(RESULTS_DIR)/moved_pin.def --settings $(SETTINGS_FILES) \
	    --lef $(LEF_FILES) $(FLOORPLAN_CHECK_ARGS) > $(RESULTS_DIR)/moved_pin.log
	grep 'edge differ in order or layer' $(RESULTS_DIR)/moved_pin.log

# the outline against the rule, from the level's own synthesis
outline: $(SYNTH_NETLIST)
	python3 $(SCRIPTS_DIR)/outline.py --netlist $(SYNTH_NETLIST) --lef $(LEF_FILES) --settings $(SETTINGS_FILES)

# the rule seen to fail on this netlist under the 1.0 outline
outline-fails: $(SYNTH_NETLIST)
	! python3 $(SCRIPTS_DIR)/outline.py --netlist $(SYNTH_NETLIST) --lef $(LEF_FILES) --settings $(FLOW_DIR)/settings.mk \
	    > $(RESULTS_DIR)/outline_fails.log
	grep 'the settings give 150.768 x 211.680 um' $(RESULTS_DIR)/outline_fails.log

# reach of the islands in the routed block
reach-check: $(RESULTS_DIR)/finish.odb
	$(CHECK_SPARE_REACH) --def $(FINAL_DEF)

# the block with the islands highlighted, their flops in a second colour
ISLANDS_PICTURE = $(RESULTS_DIR)/final/$(DESIGN_NAME)_islands.png
islands-picture: $(ISLANDS_PICTURE)
$(RESULTS_DIR)/islands_picture.stamp: FORCE | $(RESULTS_DIR)/finish.odb
	$(call stamp,$(RESULTS_DIR)/finish.stamp $(FLOW_DIR)/functional_eco_picture.tcl,)
$(ISLANDS_PICTURE): $(RESULTS_DIR)/islands_picture.stamp
	DEF_FILE=$(FINAL_DEF) PICTURE=$(RESULTS_DIR)/islands_full.png PICTURE_RESOLUTION=0.15 ECO_NAME=spare \
	    ECO_PICTURE_FLOPS='spare_*_sdfh_* spare_*_dffasrhqn_*' ECO_PICTURE_AREA= \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init $(FLOW_DIR)/functional_eco_picture.tcl \
	    > $(RESULTS_DIR)/islands_picture.log 2>&1
	@test -s $(RESULTS_DIR)/islands_full.png || { tail -5 $(RESULTS_DIR)/islands_picture.log; exit 1; }
	convert $(RESULTS_DIR)/islands_full.png -resize 40% -colors 48 $@

# the list of spare cells handed off with the views
LEVEL_SPARE_LIST = $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.tsv
spare-list: $(RESULTS_DIR)/finish.odb $(SCRIPTS_DIR)/spare_list.py
	@mkdir -p $(HANDOFF_DIR)
	python3 $(SCRIPTS_DIR)/spare_list.py --def $(FINAL_DEF) --lef $(LEF_FILES) --output $(LEVEL_SPARE_LIST)

.PHONY: spare-place check-pin-order-fails outline outline-fails reach-check islands-picture spare-list

else

# targets of the new implementations
# Each runs in a make of its own that reads the level's settings, once the sources that it
# reads have been patched.
# $(1) GRADE of the level, $(2) prefix of its variables, $(3) target of its patched copy,
# $(4) folder of that copy
define implementation_level
$(2)_LEVEL = $$(DESIGN_NAME)_$(subst -,_,$(1))
$(2)_RESULTS = build/$(subst -,_,$(1))/flow
$(2)_MAKE = $$(MAKE) GRADE=$(1) SIGNOFF_OUT=build/signoff/$$($(2)_LEVEL) SIM_LOG_DIR=build/sim/$(subst -,_,$(1)) \
    BENCH_DIR=$(4)/tb UNIT_DIR=$(4)/tests/unit \
    CLOCK_TREE_SHOW="--clock clk reg_clk --show '*u_clk_reset_copy*' '*done_fresh_q*' '*finish_q*'"

$(1): $(3)
	$$($(2)_MAKE) gds layout-picture small-picture overview-picture islands-picture
$(1)-place: $(3)
	$$($(2)_MAKE) repair
$(1)-check-floorplan: $(3) repair
	$$($(2)_MAKE) check-floorplan
$(1)-checks: $(3) repair
	$$($(2)_MAKE) -k $$($(2)_OWN_CHECKS)
$(1)-%: $(3)
	$$($(2)_MAKE) $$*

# hand-off views of the level, its spare list, and their load-back
$(1)-handoff: $(3)
	$$($(2)_MAKE) $$(patsubst $$(RESULTS_DIR)/%,$$($(2)_RESULTS)/%,$$(HANDOFF_VIEWS)) spare-list
$(1)-handoff-check: $(3)
	$$($(2)_MAKE) handoff-check

.PHONY: $(1) $(1)-place $(1)-check-floorplan $(1)-checks $(1)-handoff $(1)-handoff-check
endef

# the area-recovered derivative on the 1.4 RTL
COMPACT_OWN_CHECKS = outline outline-fails check-floorplan check-pin-order-fails backend-checks scan-shift scan-shift-fails four-state \
    reset-assertion-check reach-check
$(eval $(call implementation_level,compact,COMPACT,eco3-sources,build/eco3/src))

# the eco4 and eco5 RTL in both grades
ECO4_OWN_CHECKS = check-floorplan check-pin-order-fails backend-checks scan-shift scan-shift-fails four-state unit-bench \
    first-grant read-enables reset-assertion-check reach-check
GRADE_1GHZ_ECO4_OWN_CHECKS = $(ECO4_OWN_CHECKS)
ECO5_OWN_CHECKS = $(ECO4_OWN_CHECKS) fill-order-case fill-order-ports-case
GRADE_1GHZ_ECO5_OWN_CHECKS = $(ECO4_OWN_CHECKS) fill-order-case fill-order-ports-case
$(eval $(call implementation_level,eco4,ECO4,eco4-sources,build/eco4/src))
$(eval $(call implementation_level,1ghz-eco4,GRADE_1GHZ_ECO4,eco4-sources,build/eco4/src))
$(eval $(call implementation_level,eco5,ECO5,eco5-sources,build/eco5/src))
$(eval $(call implementation_level,1ghz-eco5,GRADE_1GHZ_ECO5,eco5-sources,build/eco5/src))

# views of the levels in the hand-off
# The eco4 levels are left out and keep their own targets.
handoff: compact-handoff eco5-handoff 1ghz-eco5-handoff

# the grade's abstract against that of the 850 MHz level, line for line, and the comparison
# seen to fail on a pin moved by one track
# $(1) GRADE of the 850 MHz level, whose level in the grade is 1ghz-$(1), $(2) prefix of its
# variables, $(3) prefix of the grade's
define grade_abstract_check
$(2)_LEF = build/$(1)/flow/handoff/$$(DESIGN_NAME).lef
$(3)_LEF = build/1ghz_$(1)/flow/handoff/$$(DESIGN_NAME).lef
1ghz-$(1)-abstract-check: $(1)-handoff 1ghz-$(1)-handoff
	cmp $$($(2)_LEF) $$($(3)_LEF)
	@echo "abstract: the LEF of the 1 GHz level equals that of the 850 MHz level"
1ghz-$(1)-abstract-check-fails: $(1)-handoff 1ghz-$(1)-handoff
	sed '/^  PIN gnt_link\[0\]$$$$/,/^  END gnt_link\[0\]$$$$/ s/RECT  0 6.432 0.084 6.456/RECT  0 6.480 0.084 6.504/' $$($(3)_LEF) \
	    > build/1ghz_$(1)/moved_pin.lef
	! cmp -s $$($(3)_LEF) build/1ghz_$(1)/moved_pin.lef
	! cmp $$($(2)_LEF) build/1ghz_$(1)/moved_pin.lef
1ghz-$(1)-handoff-check: 1ghz-$(1)-abstract-check 1ghz-$(1)-abstract-check-fails

.PHONY: 1ghz-$(1)-abstract-check 1ghz-$(1)-abstract-check-fails
endef
$(eval $(call grade_abstract_check,eco4,ECO4,GRADE_1GHZ_ECO4))
$(eval $(call grade_abstract_check,eco5,ECO5,GRADE_1GHZ_ECO5))

endif
