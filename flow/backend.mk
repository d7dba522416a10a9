# corners
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS))
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS))
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib views/thermal_sensor_ff.lib
TYPICAL_LIB_FILES = $(TYPICAL_CELL_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib views/thermal_sensor_tt.lib
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
CORNER_VARS = LIB_FILES FAST_LIB_FILES

# clock tree
export CLOCK_PORT = clk
export REG_CLOCK_PORT = reg_clk
export CLOCK_TRUNK_STAGES = 3
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
# Flat timing at the chip level reads hold inside a block a few ps worse than the
# block alone, so the routed block keeps at least ECO_HOLD_FLOOR of hold slack.
export HOLD_MARGIN = 15
export ECO_HOLD_FLOOR = 15
# Steps of slack, in ps, above which SLVT cells go back to LVT after the tree; none by default.
export VT_RECOVERY_STEPS ?=
CTS_VARS = $(CORNER_VARS) PORT_BUFFER CLOCK_PORT REG_CLOCK_PORT CLOCK_TRUNK_STAGES CLOCK_TRUNK_BUFFER CTS_ROOT_BUF \
    CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN SETUP_MARGIN SLEW_MARGIN CAP_MARGIN VT_RECOVERY_STEPS
# registers clocked early on purpose, and the tree builder's own options, join the stamp
# only where a level has them
export CLOCK_EARLY_REGISTERS ?=
export CLOCK_EARLY_PS ?= 0
CTS_VARS += $(if $(CLOCK_EARLY_REGISTERS),CLOCK_EARLY_REGISTERS CLOCK_EARLY_PS CTS_TOOL_ARGS)

# routing
export ROUTING_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2
export GLOBAL_ROUTE_ITERATIONS = 50
export DETAILED_ROUTE_ITERATIONS = 64
ROUTE_VARS = $(CORNER_VARS) ROUTING_LAYER_ADJUSTMENTS GLOBAL_ROUTE_ITERATIONS DETAILED_ROUTE_ITERATIONS \
    HOLD_MARGIN SETUP_MARGIN SLEW_MARGIN CAP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_VARS = $(ROUTE_VARS) RCX_RULES ECO_HOLD_FLOOR

# fill and final views
export FILL_CELLS = $(foreach vt,$(VT_TAGS) R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export PHYSICAL_CELLS = $(FILL_CELLS) $(TAP_CELL_NAME)
FINISH_VARS = $(CORNER_VARS) FILL_CELLS PHYSICAL_CELLS RCX_RULES
FINAL_DIR = $(RESULTS_DIR)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v

# hand-off views
# Each corner's timing model is written in a session with only that corner's
# libraries, because with several corners loaded the fast model takes the slow
# clock-to-output.
export HANDOFF_DIR = $(RESULTS_DIR)/handoff
export CLOCK_PERIOD_PS ?= 1176
SHIFT_SDC_FILE ?= constraints/shift.sdc
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LIB_FILES_SS = $(LIB_FILES)
HANDOFF_LIB_FILES_TT = $(TYPICAL_LIB_FILES)
HANDOFF_LIB_FILES_FF = $(FAST_LIB_FILES)
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_SPEF = $(HANDOFF_DIR)/$(DESIGN_NAME).spef
HANDOFF_MODE_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_GDS = $(HANDOFF_DIR)/$(DESIGN_NAME).gds
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_MODE_SDC)

# The timing models are written from the constraints without the input driving
# cell, since the model would add its delay at the clock port (25 ps) to every arc.
HANDOFF_SDC = $(RESULTS_DIR)/timing_model.sdc
$(HANDOFF_SDC): $(SDC_FILE)
	grep -v '^set_driving_cell' $(SDC_FILE) > $@

# The abstract's session also writes the netlist, the parasitics of the final
# extraction and the func constraints.
$(HANDOFF_LEF): $(SDC_FILE)
$(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc: $(HANDOFF_LEF)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc: $(RESULTS_DIR)/finish.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl $(SHIFT_SDC_FILE)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE) $(PNR_RUN) $(HANDOFF_DIR)/shift.log $(FLOW_DIR)/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_DIR)/shift.log; exit 1; }

$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# hand-off views loaded back
# The netlist is timed with its parasitics and constraints at every corner and
# mode, and the models in a trial top that holds the block twice. OpenROAD reads
# them, as a chip team would, rather than the tool that wrote them.
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
HANDOFF_LOAD = openroad -threads 4 -no_splash -no_init -exit
HANDOFF_CHECK = python3 $(SCRIPTS_DIR)/check_handoff.py
TRIAL_TOP = tests/cases/trial_top.v
NETLIST_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/netlist_$(corner)_$(mode).rpt))
TOP_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/top_$(corner).rpt)
HANDOFF_SIDES = --west 'req_*' 'gnt_*' --east 'xbar_*' --south 'reg_*' 'scan_*' clk rst_n
ABSTRACT_CHECK = $(HANDOFF_CHECK) abstract --size $(DIE_WIDTH) $(DIE_HEIGHT) $(HANDOFF_SIDES) \
    --signal-layers M1 M2 M3 M4 M5 M6 M7 --supply VDD:M9 VSS:M9 VDDA:M9

$(HANDOFF_CHECK_DIR)/netlist_%.rpt: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_MODE_SDC) $(FLOW_DIR)/handoff_check.tcl
	@mkdir -p $(@D)
	HANDOFF_LOAD=netlist HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) HANDOFF_MODE=$(word 2,$(subst _, ,$*)) \
	    LIB_FILES="$(HANDOFF_LIB_FILES_$(word 1,$(subst _, ,$*)))" HANDOFF_REPORT=$@.new \
	    $(HANDOFF_LOAD) -log $(@:.rpt=.log) $(FLOW_DIR)/handoff_check.tcl > /dev/null \
	    || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.new $@

$(HANDOFF_CHECK_DIR)/top_%.rpt: $(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(TRIAL_TOP) $(FLOW_DIR)/handoff_check.tcl
	@mkdir -p $(@D)
	HANDOFF_LOAD=top HANDOFF_CORNER=$* HANDOFF_MODE=func LIB_FILES="$(HANDOFF_LIB_FILES_$*)" TRIAL_TOP=$(TRIAL_TOP) \
	    HANDOFF_REPORT=$@.new $(HANDOFF_LOAD) -log $(@:.rpt=.log) $(FLOW_DIR)/handoff_check.tcl > /dev/null \
	    || { tail -20 $(@:.rpt=.log); exit 1; }
	mv $@.new $@

handoff-check: $(HANDOFF_VIEWS) $(NETLIST_REPORTS) $(TOP_REPORTS)
	$(ABSTRACT_CHECK) --lef $(HANDOFF_LEF)
	$(HANDOFF_CHECK) timing --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    --netlist $(NETLIST_REPORTS) --top $(TOP_REPORTS) > $(HANDOFF_CHECK_DIR)/summary.txt \
	    || { cat $(HANDOFF_CHECK_DIR)/summary.txt; exit 1; }
	cat $(HANDOFF_CHECK_DIR)/summary.txt

# the checks seen to fail on a pin moved to the wrong edge, a missing abstract and
# a missing corner
HANDOFF_BAD = $(HANDOFF_CHECK_DIR)/bad
handoff-check-fails: $(HANDOFF_LEF) $(NETLIST_REPORTS) $(TOP_REPORTS)
	@mkdir -p $(HANDOFF_BAD)
	sed '/^  PIN gnt_link\[0\]$$/,/^  END gnt_link\[0\]$$/ s/RECT .*/RECT  150.684 6.432 150.768 6.456 ;/' \
	    $(HANDOFF_LEF) > $(HANDOFF_BAD)/moved_pin.lef
	! cmp -s $(HANDOFF_LEF) $(HANDOFF_BAD)/moved_pin.lef
	! $(ABSTRACT_CHECK) --lef $(HANDOFF_BAD)/moved_pin.lef
	! $(ABSTRACT_CHECK) --lef $(HANDOFF_BAD)/absent.lef
	! $(HANDOFF_CHECK) timing --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    --netlist $(filter-out %_FF_shift.rpt,$(NETLIST_REPORTS)) --top $(TOP_REPORTS)

# gds merge
PYTHON_EXE ?= /opt/eda/bin/python
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,$(VT_TAGS) R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_128x64|thermal_sensor

BACKEND_FILES = $(COMMON_FILES) $(FLOW_DIR)/corners.tcl

cts: $(RESULTS_DIR)/cts.odb
route: $(RESULTS_DIR)/route.odb
eco: $(RESULTS_DIR)/eco.odb
finish: $(RESULTS_DIR)/finish.odb
gds: $(FINAL_GDS)
handoff: $(HANDOFF_VIEWS)

# the tree starts from the repaired placement, or from a stage of the level's own after it
export TREE_START_STAGE ?= repair
$(RESULTS_DIR)/cts.stamp: FORCE | $(RESULTS_DIR)/$(TREE_START_STAGE).odb
	$(call stamp,$(RESULTS_DIR)/$(TREE_START_STAGE).stamp $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/vt_recovery.tcl $(BACKEND_FILES),$(CTS_VARS))
$(RESULTS_DIR)/route.stamp: FORCE | $(RESULTS_DIR)/cts.odb
	$(call stamp,$(RESULTS_DIR)/cts.stamp $(FLOW_DIR)/route.tcl $(BACKEND_FILES),$(ROUTE_VARS))
$(RESULTS_DIR)/eco.stamp: FORCE | $(RESULTS_DIR)/route.odb
	$(call stamp,$(RESULTS_DIR)/route.stamp $(FLOW_DIR)/eco.tcl $(BACKEND_FILES),$(ECO_VARS))
$(RESULTS_DIR)/finish.stamp: FORCE | $(RESULTS_DIR)/eco.odb
	$(call stamp,$(RESULTS_DIR)/eco.stamp $(FLOW_DIR)/finish.tcl $(BACKEND_FILES),$(FINISH_VARS))

# The GDS and the pictures follow the content of what they read, as the stages do.
$(RESULTS_DIR)/gds.stamp: FORCE | $(RESULTS_DIR)/finish.odb
	$(call stamp,$(RESULTS_DIR)/finish.stamp $(SCRIPTS_DIR)/merge_gds.py,GDS_FILES GDS_ALLOW_EMPTY)
$(FINAL_GDS): $(RESULTS_DIR)/gds.stamp
	$(PYTHON_EXE) $(SCRIPTS_DIR)/merge_gds.py --def $(FINAL_DEF) --lyt $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --output $@ > $(RESULTS_DIR)/gds.log 2>&1 \
	    || { tail -5 $(RESULTS_DIR)/gds.log; exit 1; }

# routed layout pictures
# The viewer runs offscreen in its window mode, since without it the display
# controls and labels are ignored.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init $(FLOW_DIR)/layout_picture.tcl
LAYOUT_PICTURE = $(FINAL_DIR)/$(DESIGN_NAME).png
LAYOUT_PICTURE_RESOLUTION = 0.3
layout-picture: $(LAYOUT_PICTURE)
$(RESULTS_DIR)/%_picture.stamp: FORCE | $(RESULTS_DIR)/finish.odb
	$(call stamp,$(RESULTS_DIR)/finish.stamp $(FLOW_DIR)/$*_picture.tcl,)
$(LAYOUT_PICTURE): $(RESULTS_DIR)/layout_picture.stamp
	DEF_FILE=$(FINAL_DEF) PICTURE=$@ PICTURE_RESOLUTION=$(LAYOUT_PICTURE_RESOLUTION) \
	    $(PICTURE_RUN) > $(RESULTS_DIR)/layout_picture.log 2>&1
	@test -s $@ || { tail -5 $(RESULTS_DIR)/layout_picture.log; exit 1; }

SMALL_PICTURE = $(FINAL_DIR)/$(DESIGN_NAME)_small.png
small-picture: $(SMALL_PICTURE)
$(SMALL_PICTURE): $(RESULTS_DIR)/layout_picture.stamp
	DEF_FILE=$(FINAL_DEF) PICTURE=$@ PICTURE_RESOLUTION=0.6 PICTURE_HIDDEN_LAYERS="M8 M9" \
	    $(PICTURE_RUN) > $(RESULTS_DIR)/small_picture.log 2>&1
	@test -s $@ || { tail -5 $(RESULTS_DIR)/small_picture.log; exit 1; }

# floorplan picture of the routed block, reduced to a small file
OVERVIEW_PICTURE = $(FINAL_DIR)/$(DESIGN_NAME)_overview.png
overview-picture: $(OVERVIEW_PICTURE)
$(OVERVIEW_PICTURE): $(RESULTS_DIR)/overview_picture.stamp
	DEF_FILE=$(FINAL_DEF) PICTURE=$(RESULTS_DIR)/overview_full.png PICTURE_RESOLUTION=0.15 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init $(FLOW_DIR)/overview_picture.tcl \
	    > $(RESULTS_DIR)/overview_picture.log 2>&1
	@test -s $(RESULTS_DIR)/overview_full.png || { tail -5 $(RESULTS_DIR)/overview_picture.log; exit 1; }
	convert $(RESULTS_DIR)/overview_full.png -resize 40% -colors 48 $@

# the VDDA stack over the sensor centre, M6 to M8 and their vias
SENSOR_STACK_PICTURE ?= $(RESULTS_DIR)/final/sensor_stack.png
sensor-stack-picture:
	python3 $(SCRIPTS_DIR)/sensor_stack_picture.py --gds $(FINAL_GDS) --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lef $(SENSOR_LEF) \
	    --output $(SENSOR_STACK_PICTURE)

# bump sources for sign-off
BUMPS = python3 $(FLOW_DIR)/bumps.py --lef $(SENSOR_LEF) --sensor $(SENSOR_INSTANCE)
BUMPS_FILE ?= signoff/bumps.toml
bumps:
	$(BUMPS) --def $(FINAL_DEF) --output $(BUMPS_FILE)

check-bumps:
	$(BUMPS) --def $(FINAL_DEF) --output - | diff -u $(BUMPS_FILE) -

# own checks of the routed block
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CHECK_CLOCK_TREE = python3 $(SCRIPTS_DIR)/check_clock_tree.py --sdc $(SDC_FILE) --lef $(LEF_FILES) \
    --insertion-limit 350 --skew-limit 80 --internal-latency u_sensor/clk=60
CHECK_LAYOUT = python3 $(SCRIPTS_DIR)/check_layout.py --lef $(LEF_FILES) --sensor $(SENSOR_INSTANCE) \
    --sensor-halo $(SENSOR_HALO) --sensor-offset-limit 25 --blocked-layers $(SENSOR_BLOCKED_LAYERS) \
    --slvt-limit 35 --utilization-limit 70 --physical $(PHYSICAL_CELLS)
CHECK_VDDA = python3 $(SCRIPTS_DIR)/check_supply_drop.py --supply 0.7 --limit 2 --instance $(SENSOR_INSTANCE)

check-clock-tree:
	$(CHECK_CLOCK_TREE) $(CLOCK_TREE_SHOW) --def $(FINAL_DEF) \
	    --corner SS $(SPEF_DIR)/SS.spef "$(LIB_FILES)" \
	    --corner TT $(SPEF_DIR)/TT.spef "$(TYPICAL_LIB_FILES)" \
	    --corner FF $(SPEF_DIR)/FF.spef "$(FAST_LIB_FILES)"

check-layout:
	$(CHECK_LAYOUT) --def $(FINAL_DEF)

check-vdda:
	$(CHECK_VDDA) --voltages $(SIGNOFF_OUT)/ir/VDDA.voltage.csv

backend-checks: check-clock-tree check-layout check-vdda check-bumps

# the own deck of gaps at short edges, which sign-off runs on each level's GDS, on a case
# that draws each rule's wires a database unit closer than its gap and exactly at it
SHORT_EDGES_DECK = signoff/rules/short_edges.drc
SHORT_EDGES_CASE = tests/cases/short_edges_case.py
SHORT_EDGES_DIR = build/short_edges
short-edges-case:
	@mkdir -p $(SHORT_EDGES_DIR)
	rm -f $(SHORT_EDGES_DIR)/case.gds $(SHORT_EDGES_DIR)/case.lyrdb
	python3 $(SHORT_EDGES_CASE) write $(SHORT_EDGES_DIR)/case.gds
	klayout -b -r $(SHORT_EDGES_DECK) -rd input=$(abspath $(SHORT_EDGES_DIR)/case.gds) -rd top_cell=short_edges_case \
	    -rd report=$(abspath $(SHORT_EDGES_DIR)/case.lyrdb) > $(SHORT_EDGES_DIR)/case.log 2>&1 || { tail -5 $(SHORT_EDGES_DIR)/case.log; exit 1; }
	python3 $(SHORT_EDGES_CASE) check $(SHORT_EDGES_DIR)/case.lyrdb

# the assertion of the reg_clk copy of the clk reset, from rst_n through the clear arcs
# to the one register that decides a finish, within the one-period bound of the grade
RESET_ASSERTION_DIR ?= $(RESULTS_DIR)
CHECK_RESET_ASSERTION = python3 $(SCRIPTS_DIR)/check_reset_assertion.py \
    --decider 'u_register_port.finish_q$$_SDFF_PP0_' --held 'u_register_port.done_fresh_q$$_DFFE_PN0P_'
define reset_assertion
	RESULTS_DIR=$(1) RESET_ASSERTION_REPORT=$(abspath $(1))/reset_assertion.rpt $(PNR_RUN) $(1)/reset_assertion.log \
	    $(FLOW_DIR)/reset_assertion.tcl > /dev/null || { tail -20 $(1)/reset_assertion.log; exit 1; }
endef
reset-assertion-check: $(RESET_ASSERTION_DIR)/finish.odb
	$(call reset_assertion,$(RESET_ASSERTION_DIR))
	$(CHECK_RESET_ASSERTION) --bound-ps $(CLOCK_PERIOD_PS) --report $(RESET_ASSERTION_DIR)/reset_assertion.rpt

# slack at the register port's pins in func, each corner in a session of its own, on the
# parasitics that sign-off extracted, for the run records
PORT_SLACK_DIR ?= $(RESULTS_DIR)
port-slack:
	$(foreach corner,$(HANDOFF_CORNERS),RESULTS_DIR=$(PORT_SLACK_DIR) LIB_FILES="$(HANDOFF_LIB_FILES_$(corner))" \
	    PORT_SLACK_CORNER=$(corner) PORT_SLACK_SPEF=$(SPEF_DIR)/$(corner).spef \
	    PORT_SLACK_REPORT=$(PORT_SLACK_DIR)/port_slack_$(corner).txt \
	    $(PNR_RUN) $(PORT_SLACK_DIR)/port_slack_$(corner).log $(FLOW_DIR)/port_slack.tcl > /dev/null \
	    || { tail -20 $(PORT_SLACK_DIR)/port_slack_$(corner).log; exit 1; }; )
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(PORT_SLACK_DIR)/port_slack_$(corner).txt)

# each check seen to fail on a bad input
BAD_CASES = $(RESULTS_DIR)/bad_cases
backend-checks-fail:
	python3 tests/cases/write_parasitics.py $(BAD_CASES)
	! $(CHECK_CLOCK_TREE) --def tests/cases/late_clock.def --sdc tests/cases/late_clock.sdc --internal-latency \
	    --corner TT $(BAD_CASES)/late_clock.spef "$(TYPICAL_LIB_FILES)"
	! $(CHECK_CLOCK_TREE) --def tests/cases/late_clock.def --sdc tests/cases/late_clock.sdc --internal-latency \
	    --corner TT $(BAD_CASES)/empty.spef "$(TYPICAL_LIB_FILES)"
	! $(CHECK_LAYOUT) --def tests/cases/sensor_crossed.def
	! $(CHECK_LAYOUT) --def tests/cases/empty.def
	! $(CHECK_VDDA) --voltages tests/cases/vdda_high_drop.voltage.csv
	! $(CHECK_VDDA) --voltages tests/cases/vdda_no_sensor.voltage.csv
	! $(CHECK_VDDA) --voltages $(RESULTS_DIR)/absent/VDDA.voltage.csv
	! $(BUMPS) --def tests/cases/empty.def --output -

# full rebuild and sign-off
# Every level of the rebuild is built again from the sources, one after the other, before
# the first is judged. The sign-off runs then go in batches of SIGNOFF_JOBS, since each reads
# only the files of its own level, and the own checks of a batch, one level at a time, while
# the next batch is judged (flow/signoff_levels.sh). Sign-off and each own check run even
# when an earlier one fails, and the target fails at the end if any of them did. The recipes
# call make by its command name, so that make -n prints them and runs nothing. A run with its
# simulator builds takes about 30 GB, so on a machine of 48 GB the levels are judged one at a
# time.
ECO1_CHECK_VARS = FINAL_DIR=$(ECO1_FINAL) SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_eco1 \
    SIM_RTL_FILES="$(ECO1_RTL_FILES)" BENCH_DIR=$(ECO1_SOURCES)/tb UNIT_DIR=$(ECO1_SOURCES)/tests/unit SIM_LOG_DIR=build/sim/eco1 \
    CLOCK_TREE_SHOW="--show '*pass_disable_q*' '*u_register_port.wdata_q*1[2-5]*'"
ECO2_CHECK_VARS = FINAL_DIR=$(ECO2_FINAL) SIGNOFF_OUT=build/signoff/$(DESIGN_NAME)_eco2 \
    SIM_RTL_FILES="$(ECO2_RTL_FILES)" BENCH_DIR=$(ECO2_SOURCES)/tb UNIT_DIR=$(ECO2_SOURCES)/tests/unit SIM_LOG_DIR=build/sim/eco2 \
    CLOCK_TREE_SHOW="--show '*cut_off_q*' '*u_register_port.state_q*' '*u_register_port.done_level_q*'"
ECO3_CHECK_VARS = FINAL_DIR=$(ECO3_FINAL) SIGNOFF_OUT=build/signoff/$(ECO3_LEVEL) \
    SIM_RTL_FILES="$(ECO3_RTL_FILES)" BENCH_DIR=$(ECO3_SOURCES)/tb UNIT_DIR=$(ECO3_SOURCES)/tests/unit \
    SIM_LOG_DIR=build/sim/$(notdir $(ECO3_DIR)) $(ECO3_BENCH_PERIOD) RESET_ASSERTION_DIR=$(ECO3_DIR) \
    CLOCK_TREE_SHOW="--clock clk reg_clk --show '*u_clk_reset_copy*' '*done_fresh_q*' '*finish_q*'"
ECO3_LEVEL = $(DESIGN_NAME)_$(notdir $(ECO3_DIR))
ECO3_BENCH_PERIOD = $(if $(filter 1ghz,$(GRADE)),BENCH_PERIOD_NS=1.0)
ECO3_OWN_CHECKS = backend-checks scan-shift four-state unit-bench first-grant read-enables reset-assertion-check \
    eco3-mutants eco3-bench-cases register-ack-reset-case
SUBMAKE = $(MAKE_COMMAND)

SIGNOFF_LEVELS = base 1ghz compact eco5 1ghz-eco5
SIGNOFF_JOBS = 1
LEVEL_BUILD_base = gds layout-picture small-picture overview-picture
# the grade keeps the ports and outline of the routed 1.2 level, which its [frozen] table reads
LEVEL_BUILD_1ghz = eco2 1ghz
LEVEL_BUILD_compact = compact
LEVEL_BUILD_eco5 = eco5
LEVEL_BUILD_1ghz-eco5 = 1ghz-eco5
LEVEL_CONFIG_base = $(DESIGN_NAME)
LEVEL_CONFIG_1ghz = $(DESIGN_NAME)_1ghz
LEVEL_CONFIG_compact = $(DESIGN_NAME)_compact
LEVEL_CONFIG_eco5 = $(DESIGN_NAME)_eco5
LEVEL_CONFIG_1ghz-eco5 = $(DESIGN_NAME)_1ghz_eco5
LEVEL_ARGS_1ghz = $(GRADE_1GHZ_SIGNOFF_ARGS)
LEVEL_ARGS_compact = $(COMPACT_SIGNOFF_ARGS)
LEVEL_ARGS_eco5 = $(ECO5_SIGNOFF_ARGS)
LEVEL_ARGS_1ghz-eco5 = $(GRADE_1GHZ_ECO5_SIGNOFF_ARGS)
LEVEL_CHECKS_base = -k backend-checks scan-shift four-state unit-bench first-grant read-enables register-reset-case
LEVEL_CHECKS_1ghz = 1ghz-checks
LEVEL_CHECKS_compact = compact-checks
LEVEL_CHECKS_eco5 = eco5-checks
LEVEL_CHECKS_1ghz-eco5 = 1ghz-eco5-checks

# levels of earlier releases outside the full rebuild
# The levels made by ECOs on a routed database and the eco4 levels are still built, judged
# and checked by their own signoff-LEVEL targets, on the databases that the build folder holds.
EARLIER_LEVELS = eco1 eco2 eco3 1ghz-eco3 spare 1ghz-spare eco4 1ghz-eco4
LEVEL_BUILD_eco1 = eco1 eco1-pictures
LEVEL_BUILD_eco2 = eco2 eco2-pictures
LEVEL_BUILD_eco3 = eco3 eco3-pictures
LEVEL_BUILD_1ghz-eco3 = 1ghz-eco3 1ghz-eco3-pictures
LEVEL_BUILD_spare = spare spare-picture
LEVEL_BUILD_1ghz-spare = 1ghz-spare 1ghz-spare-picture
LEVEL_BUILD_eco4 = eco4
LEVEL_BUILD_1ghz-eco4 = 1ghz-eco4
LEVEL_CONFIG_eco1 = $(DESIGN_NAME)_eco1
LEVEL_CONFIG_eco2 = $(DESIGN_NAME)_eco2
LEVEL_CONFIG_eco3 = $(DESIGN_NAME)_eco3
LEVEL_CONFIG_1ghz-eco3 = $(DESIGN_NAME)_1ghz_eco3
LEVEL_CONFIG_spare = $(DESIGN_NAME)_spare
LEVEL_CONFIG_1ghz-spare = $(DESIGN_NAME)_1ghz_spare
LEVEL_CONFIG_eco4 = $(DESIGN_NAME)_eco4
LEVEL_CONFIG_1ghz-eco4 = $(DESIGN_NAME)_1ghz_eco4
LEVEL_ARGS_eco2 = $(ECO2_SIGNOFF_ARGS)
LEVEL_ARGS_eco3 = $(ECO3_SIGNOFF_ARGS)
LEVEL_ARGS_1ghz-eco3 = $(GRADE_1GHZ_ECO3_SIGNOFF_ARGS)
LEVEL_ARGS_spare = $(SPARE_SIGNOFF_ARGS)
LEVEL_ARGS_1ghz-spare = $(GRADE_1GHZ_SPARE_SIGNOFF_ARGS)
LEVEL_ARGS_eco4 = $(ECO4_SIGNOFF_ARGS)
LEVEL_ARGS_1ghz-eco4 = $(GRADE_1GHZ_ECO4_SIGNOFF_ARGS)
LEVEL_CHECKS_eco1 = eco1-checks
LEVEL_CHECKS_eco2 = eco2-checks
LEVEL_CHECKS_eco3 = eco3-checks
LEVEL_CHECKS_1ghz-eco3 = 1ghz-eco3-checks
LEVEL_CHECKS_spare = spare-checks
LEVEL_CHECKS_1ghz-spare = 1ghz-spare-checks
LEVEL_CHECKS_eco4 = eco4-checks
LEVEL_CHECKS_1ghz-eco4 = 1ghz-eco4-checks

# The patched copies that the 1 GHz grade and the derivative read are made again, and the
# databases of the earlier levels are left as they are. The eco5 copy is made from the patches
# in eco/, eco4's included, so it reads nothing of build/eco4.
signoff:
	rm -rf $(RESULTS_DIR) $(ECO2_SOURCES) $(ECO3_SOURCES) build/1ghz build/compact build/eco5 build/1ghz_eco5
	$(SUBMAKE) $(foreach level,$(SIGNOFF_LEVELS),$(LEVEL_BUILD_$(level)))
	bash $(FLOW_DIR)/signoff_levels.sh $(SUBMAKE) $(SIGNOFF_JOBS) build/signoff/levels $(SIGNOFF_LEVELS)

# one level at a time, from what the build folder holds
define signoff_level
signoff-$(1):
	$$(SUBMAKE) $$(LEVEL_BUILD_$(1))
	status=0; \
	signoff run signoff/$$(LEVEL_CONFIG_$(1)).toml $$(SIGNOFF_ARGS) $$(LEVEL_ARGS_$(1)) || status=1; \
	$$(SUBMAKE) $$(LEVEL_CHECKS_$(1)) || status=1; \
	exit $$$$status

# the sign-off run alone, and the own checks alone, on a level already built
signoff-run-$(1):
	signoff run signoff/$$(LEVEL_CONFIG_$(1)).toml $$(SIGNOFF_ARGS) $$(LEVEL_ARGS_$(1))

checks-$(1):
	$$(SUBMAKE) $$(LEVEL_CHECKS_$(1))

.PHONY: signoff-$(1) signoff-run-$(1) checks-$(1)
endef
$(foreach level,$(SIGNOFF_LEVELS) $(EARLIER_LEVELS),$(eval $(call signoff_level,$(level))))

-include $(TOOLS_DIR)/backend.mk

.PHONY: cts route eco finish gds handoff handoff-check handoff-check-fails layout-picture small-picture bumps check-clock-tree check-layout check-vdda \
    check-bumps backend-checks short-edges-case sensor-stack-picture backend-checks-fail reset-assertion-check port-slack signoff


# A fill from every input at once, class c at quantum c + 1. Seed 6 leaves output 1 below 85%
# with the 1.8 picker, a listed miss (signoff/pending).
fill-order-ports-case:
	$(MAKE) fill-order-case FILL_ORDER_FILL=by_class FILL_ORDER_SEED=6

.PHONY: fill-order-ports-case
