include flow/settings.mk

# the 1 GHz grade: its settings under GRADE=1ghz, else the targets that build it
include flow/grade_1ghz.mk

# the levels implemented anew from synthesis (the area-recovered derivative and the eco4 and
# eco5 RTL in both grades): a level's settings under its GRADE, else the targets that build them
include flow/implementation.mk

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

export DESIGN_NAME NUM_CORES STAGING_DEPTH
export RESULTS_DIR ?= build/flow
export FLOW_DIR = flow
export TOOLS_DIR = tools
export SCRIPTS_DIR = scripts

# design inputs
export RTL_FILE_LIST ?= rtl/files.f
export SDC_FILE ?= constraints/func.sdc
SENSOR_LEF ?= views/thermal_sensor.lef
SENSOR_LIB ?= views/thermal_sensor_ss.lib
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_FILE_LIST) 2>/dev/null)

# kit views at the slow corner
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
CELL_LIBS = $(foreach vt,$(VT_TAGS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(SENSOR_LIB)
export SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
export LIB_FILES = $(SYNTH_LIBS)
export LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_TAGS) R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SENSOR_LEF)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

export SDC_HELPER_DIR = /opt/signoff
export SYNTH_NETLIST = $(RESULTS_DIR)/synth.v
export SYNTH_STAGES = $(RESULTS_DIR)/synth_stages
export SYNTH_EFFORT SYNTH_GOAL SYNTH_SEED PORT_BUFFER DONT_USE_CELLS SYNTH_DONT_USE_CELLS
export DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION MAX_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE PLACE_GRID_X PLACE_GRID_Y
export WEST_BAND EAST_BAND SENSOR_INSTANCE SENSOR_CHANNEL SENSOR_HALO SENSOR_BLOCKED_LAYERS
export MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y REGISTER_FENCE_WIDTH IO_PLACER_H IO_PLACER_V
export MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
export TAP_CELL_NAME TAPCELL_DISTANCE M8_RESISTANCE M8_CAPACITANCE M9_RESISTANCE M9_CAPACITANCE
export SCAN_CHAINS SCAN_CLOCK SCAN_REG_CLOCK SCAN_ENABLE SCAN_ENABLE_FANOUT SCAN_EXCLUDE SCAN_BUFFER SCAN_ENABLE_BUFFER SCAN_ENABLE_KEEP
export PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_SEED CLOCK_WIRE_LAYER
export SLEW_MARGIN CAP_MARGIN SETUP_MARGIN

include tools/flow.mk
include tools/tree.mk

comma = ,
empty =
space = $(empty) $(empty)

# stage inputs by content
# A stamp holds the hash of a stage's scripts, settings and the stamp before it,
# and is rewritten only when that hash changes, so a stage reruns only when
# something it reads has changed, not when a file was merely touched. Each shell
# hashes into a file of its own, since two makes side by side can check one stamp.
define stamp
	@mkdir -p $(RESULTS_DIR)
	@new=$@.$$$$.new; { sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

define run_stage
	@start=$$(date +%s); \
	$(PNR_RUN) $(RESULTS_DIR)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null || { tail -20 $(RESULTS_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(RESULTS_DIR)/times.txt
endef

SYNTH_VARS = DESIGN_NAME STAGING_DEPTH ASAP7_USE_VT SYNTH_EFFORT SYNTH_GOAL SYNTH_SEED PORT_BUFFER DONT_USE_CELLS SYNTH_DONT_USE_CELLS SYNTH_LIBS
FLOORPLAN_VARS = DIE_WIDTH DIE_HEIGHT MAX_UTILIZATION CORE_MARGIN PLACE_SITE PLACE_GRID_X PLACE_GRID_Y \
    WEST_BAND EAST_BAND SENSOR_INSTANCE SENSOR_CHANNEL SENSOR_HALO SENSOR_BLOCKED_LAYERS \
    MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y REGISTER_FENCE_WIDTH IO_PLACER_H IO_PLACER_V LEF_FILES
PDN_VARS = TAP_CELL_NAME TAPCELL_DISTANCE M8_RESISTANCE M8_CAPACITANCE M9_RESISTANCE M9_CAPACITANCE
SCAN_SWAP_VARS =
PLACE_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_SEED CLOCK_WIRE_LAYER \
    MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_STITCH_VARS = SCAN_CHAINS SCAN_CLOCK SCAN_REG_CLOCK SCAN_ENABLE SCAN_ENABLE_FANOUT SCAN_EXCLUDE \
    SCAN_BUFFER SCAN_ENABLE_BUFFER SCAN_ENABLE_KEEP
REPAIR_VARS = SLEW_MARGIN CAP_MARGIN SETUP_MARGIN
COMMON_FILES = $(FLOW_DIR)/common.tcl $(SDC_FILE)

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS_DIR)/floorplan.odb
pdn: $(RESULTS_DIR)/pdn.odb
scan_swap: $(RESULTS_DIR)/scan_swap.odb
place: $(RESULTS_DIR)/place.odb
scan_stitch: $(RESULTS_DIR)/scan_stitch.odb
repair: $(RESULTS_DIR)/repair.odb

$(RESULTS_DIR)/synth.stamp: FORCE
	$(call stamp,$(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/flow.mk $(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FILE) $(SYNTH_LIBS),$(SYNTH_VARS))

$(SYNTH_NETLIST): $(RESULTS_DIR)/synth.stamp
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(RESULTS_DIR)/synth.log 2>&1 || { tail -20 $(RESULTS_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(RESULTS_DIR)/times.txt
	@grep -E "FLOW-040" $(RESULTS_DIR)/synth.log

$(RESULTS_DIR)/floorplan.stamp: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(RESULTS_DIR)/synth.stamp $(FLOW_DIR)/floorplan.tcl $(COMMON_FILES) $(LEF_FILES),$(FLOORPLAN_VARS))
$(RESULTS_DIR)/pdn.stamp: FORCE | $(RESULTS_DIR)/floorplan.odb
	$(call stamp,$(RESULTS_DIR)/floorplan.stamp $(FLOW_DIR)/pdn.tcl $(COMMON_FILES),$(PDN_VARS))
$(RESULTS_DIR)/scan_swap.stamp: FORCE | $(RESULTS_DIR)/pdn.odb
	$(call stamp,$(RESULTS_DIR)/pdn.stamp $(FLOW_DIR)/scan_swap.tcl $(COMMON_FILES),$(SCAN_SWAP_VARS))
$(RESULTS_DIR)/place.stamp: FORCE | $(RESULTS_DIR)/scan_swap.odb
	$(call stamp,$(RESULTS_DIR)/scan_swap.stamp $(FLOW_DIR)/place.tcl $(COMMON_FILES),$(PLACE_VARS))
$(RESULTS_DIR)/scan_stitch.stamp: FORCE | $(RESULTS_DIR)/place.odb
	$(call stamp,$(RESULTS_DIR)/place.stamp $(FLOW_DIR)/scan_stitch.tcl $(COMMON_FILES),$(SCAN_STITCH_VARS))
$(RESULTS_DIR)/repair.stamp: FORCE | $(RESULTS_DIR)/scan_stitch.odb
	$(call stamp,$(RESULTS_DIR)/scan_stitch.stamp $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/checks.tcl $(COMMON_FILES),$(REPAIR_VARS))

$(RESULTS_DIR)/%.odb: $(RESULTS_DIR)/%.stamp
	$(call run_stage,$*)

# clock tree and later stages
-include $(FLOW_DIR)/backend.mk
-include $(FLOW_DIR)/functional_eco.mk
-include $(FLOW_DIR)/spare_cells.mk
-include $(FLOW_DIR)/metal_eco.mk

# a script of one's own in the flow's setting, for a look at a stage
run-script:
	$(PNR_RUN) $(RESULTS_DIR)/run_script.log $(SCRIPT)

# worst paths of a stage by loop phase, unit and port group
PATH_TABLE_STAGE ?= repair
PATH_TABLE_WINDOW ?= 100
PATH_TABLE_SPEF ?=
path-table: $(RESULTS_DIR)/$(PATH_TABLE_STAGE).odb
	PATH_TABLE_STAGE=$(PATH_TABLE_STAGE) PATH_TABLE_WINDOW=$(PATH_TABLE_WINDOW) PATH_TABLE_SPEF=$(PATH_TABLE_SPEF) \
	    $(PNR_RUN) $(RESULTS_DIR)/path_table_$(PATH_TABLE_STAGE).log $(FLOW_DIR)/path_table.tcl > /dev/null \
	    || { tail -20 $(RESULTS_DIR)/path_table_$(PATH_TABLE_STAGE).log; exit 1; }
	sed -n '/^path table/,$$p' $(RESULTS_DIR)/path_table_$(PATH_TABLE_STAGE).log

# pictures of a stage
PICTURE_RESOLUTION = 0.15
picture: $(RESULTS_DIR)/repair.png
$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(RESULTS_DIR)/$*.def) PICTURE=$(abspath $@) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    openroad -no_splash -no_init -exit $(FLOW_DIR)/picture.tcl > $(RESULTS_DIR)/$*.picture.log 2>&1

# floorplan and scan targets of the placed block
SETTINGS_FILES ?= $(FLOW_DIR)/settings.mk

# the global router's overflow over the macros, from the congestion report of the route stage
congestion-map: $(RESULTS_DIR)/route.odb
	python3 $(SCRIPTS_DIR)/congestion_map.py --report $(RESULTS_DIR)/congestion.rpt --def $(RESULTS_DIR)/route.def \
	    --lef $(LEF_FILES) --output $(RESULTS_DIR)/congestion.png

# area of the routed block by cause, region and unit, against its synthesis
AREA_ACCOUNT_DEF ?= $(RESULTS_DIR)/final/$(DESIGN_NAME).def
area-account:
	python3 $(SCRIPTS_DIR)/area_account.py $(AREA_ACCOUNT_DEF) --synth $(SYNTH_NETLIST) --settings $(SETTINGS_FILES) \
	    --lef $(LEF_FILES)
check-floorplan: $(RESULTS_DIR)/repair.odb
	python3 $(SCRIPTS_DIR)/check_floorplan.py --def $(RESULTS_DIR)/repair.def --settings $(SETTINGS_FILES) \
	    --lef $(LEF_FILES) $(FLOORPLAN_CHECK_ARGS)

# the check seen to fail on a layout with a misplaced macro and a broken chain
check-floorplan-fails:
	! python3 $(SCRIPTS_DIR)/check_floorplan.py --def tests/cases/bad_floorplan.def --settings $(FLOW_DIR)/settings.mk \
	    --lef $(LEF_FILES)

# the check seen to fail on a grown outline
check-outline-fails: $(RESULTS_DIR)/repair.odb
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 155088 216000 ) ;/' $(RESULTS_DIR)/repair.def > $(RESULTS_DIR)/grown_outline.def
	! python3 $(SCRIPTS_DIR)/check_floorplan.py --def $(RESULTS_DIR)/grown_outline.def --settings $(SETTINGS_FILES) \
	    --lef $(LEF_FILES) > $(RESULTS_DIR)/grown_outline.log
	grep 'not the fixed outline' $(RESULTS_DIR)/grown_outline.log

# the flow's checks seen to fail on an unconstrained output, a misplaced macro,
# a cut supply and a constraint that names nothing
check-flow-fails: $(RESULTS_DIR)/repair.odb
	$(PNR_RUN) $(RESULTS_DIR)/flow_faults.log tests/cases/flow_faults.tcl
	! SDC_FILE=tests/cases/unmatched.sdc $(PNR_RUN) $(RESULTS_DIR)/unmatched.log tests/cases/unmatched.tcl

# the sign-off function checks, the layout run, the grade and the new implementations side by side
# The patched copies, the grade's constraints of the eco5 level and the 1.0 placement are made
# first, since the jobs read them and would otherwise remake them side by side. The 1.0
# placement holds the pins that the floorplan checks of the new levels compare with.
ci:
	$(MAKE) eco2-sources eco3-sources eco5-sources 1ghz-eco5-grade-constraints
	$(MAKE) repair
	$(MAKE) -j8 --output-sync=target ci-function ci-layout ci-grade ci-compact ci-eco5 ci-1ghz-eco5 ci-eco5-bench ci-1ghz-eco5-bench

ci-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) unit-bench first-grant first-grant-fails read-enables read-enables-fails register-reset-case
	$(MAKE) mutant-proof
	$(MAKE) mutant-proof-fails
	$(MAKE) mutant-proof-eco3
	$(MAKE) mutant-proof-eco3-fails
	$(MAKE) -o eco5-sources eco5-mutants
	$(MAKE) spare-reach-case-fails
	$(MAKE) model-handshake

# the derivative's lock and design, its placement, floorplan, outline and equivalence with the 1.4 RTL
ci-compact:
	signoff run signoff/$(DESIGN_NAME)_compact.toml --only lock,design --out build/signoff_ci_compact
	$(MAKE) compact-place
	$(MAKE) -o repair compact-outline compact-outline-fails compact-check-floorplan compact-check-pin-order-fails
	$(MAKE) compact-equiv
	signoff run signoff/$(DESIGN_NAME)_compact.toml --early build/compact/flow/repair.def --out build/signoff_ci_compact_early

# the eco5 level at 850 MHz placed, its floorplan and pin order, equivalence with the eco5 RTL and
# early run, and beside it the grade's placement with its floorplan check and early run
# The jobs beside ci-eco5 take the patched copy as made, so that no two of them rewrite its stamp.
ci-eco5:
	$(MAKE) eco5-place
	$(MAKE) -o repair eco5-check-floorplan eco5-check-pin-order-fails
	$(MAKE) eco5-equiv
	signoff run signoff/$(DESIGN_NAME)_eco5.toml --early build/eco5/flow/repair.def --out build/signoff_ci_eco5_early
ci-1ghz-eco5:
	$(MAKE) -o eco5-sources 1ghz-eco5-place
	$(MAKE) -o eco5-sources -o repair 1ghz-eco5-check-floorplan
	signoff run signoff/$(DESIGN_NAME)_1ghz_eco5.toml --early build/1ghz_eco5/flow/repair.def --out build/signoff_ci_1ghz_eco5_early

# lock, design and bench of the eco5 levels on their patched copy, each about ten minutes
ci-eco5-bench:
	signoff run signoff/$(DESIGN_NAME)_eco5.toml --only lock,design,bench --out build/signoff_ci_eco5
ci-1ghz-eco5-bench:
	signoff run signoff/$(DESIGN_NAME)_1ghz_eco5.toml --only lock,design,bench --out build/signoff_ci_1ghz_eco5

ci-layout:
	$(MAKE) short-edges-case
	$(MAKE) repair
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) check-outline-fails
	$(MAKE) check-flow-fails
	$(MAKE) equiv
	$(MAKE) scan-chains
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/repair.def

# the chains of the placed netlist shifted, and the check seen to fail on a cut chain
scan-chains: $(RESULTS_DIR)/repair.odb
	NETLIST_OUT=$(RESULTS_DIR)/repair_scan.v NETLIST_KEEP_SCAN=1 $(PNR_RUN) $(RESULTS_DIR)/repair_scan.log $(FLOW_DIR)/netlist.tcl > /dev/null
	$(MAKE) scan-shift scan-shift-fails SCAN_NETLIST=$(RESULTS_DIR)/repair_scan.v SIM_LOG_DIR=build/sim/repair

clean:
	rm -rf $(RESULTS_DIR)

FORCE:

.PHONY: area-account congestion-map check-flow-fails scan-chains path-table run-script synth floorplan pdn scan_swap place scan_stitch repair picture check-floorplan check-floorplan-fails check-outline-fails ci ci-function ci-layout ci-compact ci-eco5 ci-1ghz-eco5 ci-eco5-bench ci-1ghz-eco5-bench clean FORCE
.SECONDARY:

# model checking, outside CI
include model/Makefile

# proofs of single properties, such as an equivalent mutant
include tests/formal/formal.mk
