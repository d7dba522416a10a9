ifeq ($(GRADE),compact)

# area-recovered derivative
# The RTL is that of release 1.4, the patched copy that the third ECO builds, taken
# through the whole flow with the settings of flow/settings_compact.mk.
include flow/settings_compact.mk
COMPACT_DIR = build/compact
RESULTS_DIR = $(COMPACT_DIR)/flow
RTL_FILE_LIST = build/eco3/src/rtl/files.f
SETTINGS_FILES = $(FLOW_DIR)/settings.mk $(FLOW_DIR)/settings_compact.mk
BUMPS_FILE = signoff/bumps_compact.toml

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
COMPACT_SPARE_LIST = $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.tsv
spare-list: $(RESULTS_DIR)/finish.odb $(SCRIPTS_DIR)/spare_list.py
	@mkdir -p $(HANDOFF_DIR)
	python3 $(SCRIPTS_DIR)/spare_list.py --def $(FINAL_DEF) --lef $(LEF_FILES) --output $(COMPACT_SPARE_LIST)

.PHONY: spare-place check-pin-order-fails outline outline-fails reach-check islands-picture spare-list

else

# targets of the derivative
# Each runs in a make of its own that reads the derivative's settings, once the 1.4
# sources have been patched.
COMPACT_LEVEL = $(DESIGN_NAME)_compact
COMPACT_MAKE = $(MAKE) GRADE=compact SIGNOFF_OUT=build/signoff/$(COMPACT_LEVEL) SIM_LOG_DIR=build/sim/compact \
    BENCH_DIR=build/eco3/src/tb UNIT_DIR=build/eco3/src/tests/unit \
    CLOCK_TREE_SHOW="--clock clk reg_clk --show '*u_clk_reset_copy*' '*done_fresh_q*' '*finish_q*'"
COMPACT_OWN_CHECKS = outline outline-fails check-floorplan check-pin-order-fails backend-checks scan-shift scan-shift-fails four-state reset-assertion-check \
    reach-check

compact: eco3-sources
	$(COMPACT_MAKE) gds layout-picture small-picture overview-picture islands-picture
compact-place: eco3-sources
	$(COMPACT_MAKE) repair
compact-check-floorplan: eco3-sources repair
	$(COMPACT_MAKE) check-floorplan
compact-checks: eco3-sources repair
	$(COMPACT_MAKE) -k $(COMPACT_OWN_CHECKS)
compact-%: eco3-sources
	$(COMPACT_MAKE) $*

# hand-off views of the derivative, its spare list, and their load-back
compact-handoff: eco3-sources
	$(COMPACT_MAKE) $(patsubst $(RESULTS_DIR)/%,build/compact/flow/%,$(HANDOFF_VIEWS)) spare-list
compact-handoff-check: eco3-sources
	$(COMPACT_MAKE) handoff-check
handoff: compact-handoff

.PHONY: compact compact-place compact-checks compact-handoff compact-handoff-check

endif
