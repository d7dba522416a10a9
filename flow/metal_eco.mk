# metal-only ECO rehearsal on the 1.5 database of each grade
# The 16 cells of the 1.4 change are rebuilt from spares, and the originals stay in place
# as spares. The grade's make reads GRADE=1ghz, so one set of rules serves both levels.
REHEARSAL_DIR = $(if $(filter 1ghz,$(GRADE)),build/1ghz_spare_rehearsal,build/spare_rehearsal)
REHEARSAL_FINAL = $(REHEARSAL_DIR)/final
REHEARSAL_DEF = $(REHEARSAL_FINAL)/$(DESIGN_NAME).def
REHEARSAL_GDS = $(REHEARSAL_FINAL)/$(DESIGN_NAME).gds
REHEARSAL_EDITS = $(REHEARSAL_DIR)/edits.tcl
REHEARSAL_LEVEL = $(DESIGN_NAME)_$(notdir $(REHEARSAL_DIR))
METAL_ECO_VARS = $(ECO_VARS) PHYSICAL_CELLS SPARE_CELL_SUFFIX SPARE_TIE_HIGH_PINS
METAL_ECO_FILES = $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/functional_eco_procs.tcl $(BACKEND_FILES)

# edits of the 1.4 change, checked against its cells on the 1.5 database
METAL_ECO_EDITS_RUN = python3 $(SCRIPTS_DIR)/metal_eco_edits.py --edits $(ECO3_EDITS) --base-netlist $(ECO3_NETLIST) \
    --eco-netlist $(ECO3_VERILOG) --eco-start-cells $(ECO3_DIR)/start_cells.txt
$(REHEARSAL_DIR)/edits.stamp: FORCE | $(SPARE_DIR)/finish.odb
	@mkdir -p $(@D)
	$(call stamp,$(SPARE_DIR)/spare.stamp $(ECO3_DIR)/finish.stamp $(ECO3_EDITS) $(SCRIPTS_DIR)/metal_eco_edits.py \
	    $(SCRIPTS_DIR)/eco1_edits.py,)

$(REHEARSAL_EDITS): $(REHEARSAL_DIR)/edits.stamp
	$(METAL_ECO_EDITS_RUN) --netlist $(SPARE_FINAL)/$(DESIGN_NAME).v --output $@.new --report $(REHEARSAL_DIR)/edits.txt
	mv $@.new $@

# spares wired and the changed nets routed
REHEARSAL_ENV = RESULTS_DIR=$(REHEARSAL_DIR) ECO_NAME=spare_rehearsal METAL_ECO_START=$(SPARE_DIR)/finish.odb \
    METAL_ECO_EDITS=$(REHEARSAL_EDITS)
$(REHEARSAL_DIR)/rehearsal.stamp: FORCE | $(REHEARSAL_EDITS)
	$(call stamp,$(SPARE_DIR)/spare.stamp $(REHEARSAL_DIR)/edits.stamp $(REHEARSAL_EDITS) $(METAL_ECO_FILES),$(METAL_ECO_VARS))

$(REHEARSAL_DIR)/finish.odb: $(REHEARSAL_DIR)/rehearsal.stamp
	@start=$$(date +%s); \
	$(REHEARSAL_ENV) $(PNR_RUN) $(REHEARSAL_DIR)/rehearsal.log $(FLOW_DIR)/metal_eco.tcl > /dev/null \
	    || { tail -20 $(REHEARSAL_DIR)/rehearsal.log; exit 1; }; \
	echo "spare rehearsal $$(( $$(date +%s) - start )) s" | tee -a $(REHEARSAL_DIR)/times.txt
	@sed -n '/^function /,/^spare_rehearsal: .* nets rerouted/p' $(REHEARSAL_DIR)/rehearsal.log

$(REHEARSAL_DIR)/gds.stamp: FORCE | $(REHEARSAL_DIR)/finish.odb
	$(call stamp,$(REHEARSAL_DIR)/rehearsal.stamp $(SCRIPTS_DIR)/merge_gds.py,GDS_FILES GDS_ALLOW_EMPTY)

$(REHEARSAL_GDS): $(REHEARSAL_DIR)/gds.stamp
	$(PYTHON_EXE) $(SCRIPTS_DIR)/merge_gds.py --def $(REHEARSAL_DEF) --lyt $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --output $@ \
	    > $(REHEARSAL_DIR)/gds.log 2>&1 || { tail -5 $(REHEARSAL_DIR)/gds.log; exit 1; }

# The sign-off run of the rehearsal compares the resynthesized 1.4 RTL with its netlist, and its
# bench runs on the patched 1.4 copy, so both are built with it.
spare-rehearsal: $(REHEARSAL_GDS) eco3-synth

# the generator seen to fail on a database where one pin of the change is on another net, and
# the stage on edits that want more spares of a kind than the islands hold, that move a cell,
# and that strip the wire of a net outside the edit (a clock leaf whose new route differs)
REHEARSAL_BAD = $(REHEARSAL_DIR)/bad
REHEARSAL_STRIPPED_NET = clknet_leaf_0_reg_clk
define metal_eco_case
	@mkdir -p $(REHEARSAL_BAD)/$(1)
	! RESULTS_DIR=$(REHEARSAL_BAD)/$(1) ECO_NAME=spare_rehearsal METAL_ECO_START=$(SPARE_DIR)/finish.odb \
	    METAL_ECO_EDITS=$(REHEARSAL_BAD)/$(1).tcl $(PNR_RUN) $(REHEARSAL_BAD)/$(1).log $(FLOW_DIR)/metal_eco.tcl > /dev/null
	grep -m1 '$(2)' $(REHEARSAL_BAD)/$(1).log
endef
spare-rehearsal-fails: $(REHEARSAL_EDITS)
	@mkdir -p $(REHEARSAL_BAD)
	sed '/ eco3_finish_next (/,/;/ s/\.D([^)]*)/.D(eco3_done_fresh_y)/' $(SPARE_FINAL)/$(DESIGN_NAME).v > $(REHEARSAL_BAD)/rewired.v
	! cmp -s $(SPARE_FINAL)/$(DESIGN_NAME).v $(REHEARSAL_BAD)/rewired.v
	! $(METAL_ECO_EDITS_RUN) --netlist $(REHEARSAL_BAD)/rewired.v --output $(REHEARSAL_BAD)/edits.tcl \
	    --report $(REHEARSAL_BAD)/edits.txt 2> $(REHEARSAL_BAD)/edits.log
	grep -m1 'the edits put it on' $(REHEARSAL_BAD)/edits.log
	count=$$(( $$(grep -c XOR2x1 $(SPARE_DIR)/spare_cells.tsv) + 1 )); \
	for index in $$(seq $$count); do echo "eco_net {exhausted_$${index}_y}"; \
	    echo "eco_cell XOR2x1$(SPARE_CELL_SUFFIX) {exhausted_$$index} {A {eco3_rst_n_y} B {eco3_rst_n_y} Y {exhausted_$${index}_y}} {rst_n}"; \
	done > $(REHEARSAL_BAD)/exhausted.tcl
	$(call metal_eco_case,exhausted,no free spare XOR2x1 is left)
	{ cat $(REHEARSAL_EDITS); echo 'set cell [find_inst eco3_finish]'; echo 'lassign [$$cell getLocation] x y'; \
	    echo '$$cell setLocation [expr {$$x + 216}] $$y'; } > $(REHEARSAL_BAD)/moved.tcl
	$(call metal_eco_case,moved,changes outside the metal-only edit)
	{ cat $(REHEARSAL_EDITS); echo 'odb::dbWire_destroy [[find_net $(REHEARSAL_STRIPPED_NET)] getWire]'; } > $(REHEARSAL_BAD)/stripped.tcl
	$(call metal_eco_case,stripped,net $(REHEARSAL_STRIPPED_NET) was rewired)

# own checks of the rehearsal database: every chain shifts, the copy's assertion reaches the
# deciding flop within the bound, reg_clk insertion and skew, the slack through the spares, and
# the stage's failing cases
REHEARSAL_CHECK_VARS = FINAL_DIR=$(REHEARSAL_FINAL) SIGNOFF_OUT=build/signoff/$(REHEARSAL_LEVEL) \
    SIM_LOG_DIR=$(REHEARSAL_DIR)/sim RESET_ASSERTION_DIR=$(REHEARSAL_DIR) \
    CLOCK_TREE_SHOW="--clock clk reg_clk --show '*u_clk_reset_copy*' '*done_fresh_q*' '*finish_q*'"
spare-rehearsal-checks: $(REHEARSAL_DIR)/finish.odb
	$(MAKE) -k $(REHEARSAL_CHECK_VARS) -o $(REHEARSAL_FINAL)/$(DESIGN_NAME).v \
	    scan-shift reset-assertion-check check-clock-tree spare-rehearsal-slack spare-rehearsal-fails \
	    spare-rehearsal-layers spare-rehearsal-layers-fails

# worst slack of the paths through each spare taken, at SS and FF in both modes, each corner
# and mode in a session of its own on the stage's extraction
REHEARSAL_SLACK_RUNS = SS_func SS_shift FF_func FF_shift
REHEARSAL_SLACK_SDC_func = $(SDC_FILE)
REHEARSAL_SLACK_SDC_shift = $(SHIFT_SDC_FILE)
spare-rehearsal-slack: $(REHEARSAL_DIR)/finish.odb
	$(foreach run,$(REHEARSAL_SLACK_RUNS),RESULTS_DIR=$(REHEARSAL_DIR) \
	    LIB_FILES="$(HANDOFF_LIB_FILES_$(word 1,$(subst _, ,$(run))))" SDC_FILE=$(REHEARSAL_SLACK_SDC_$(word 2,$(subst _, ,$(run)))) \
	    METAL_ECO_SLACK_RUN=$(run) METAL_ECO_SLACK_REPORT=$(REHEARSAL_DIR)/spare_slack_$(run).txt \
	    $(PNR_RUN) $(REHEARSAL_DIR)/spare_slack_$(run).log $(FLOW_DIR)/metal_eco_slack.tcl > /dev/null \
	    || { tail -20 $(REHEARSAL_DIR)/spare_slack_$(run).log; exit 1; }; )
	@cat $(foreach run,$(REHEARSAL_SLACK_RUNS),$(REHEARSAL_DIR)/spare_slack_$(run).txt)


# drawn layers of the rehearsal against its 1.5 database: only the signal wiring on M2 to M7
# and V1 to V6 may differ, M1 only by the bottom enclosures of V1 vias, and the supply nets'
# special wiring of the two DEFs must be equal
CHECK_METAL_ONLY = $(PYTHON_EXE) $(SCRIPTS_DIR)/check_metal_only.py --lyt $(KLAYOUT_TECH) --lef $(LEF_FILES)
REHEARSAL_LAYERS_ARGS = --before $(SPARE_GDS) --before-def $(SPARE_DEF)
spare-rehearsal-layers: $(REHEARSAL_GDS) $(SPARE_GDS)
	$(CHECK_METAL_ONLY) $(REHEARSAL_LAYERS_ARGS) --after $(REHEARSAL_GDS) --after-def $(REHEARSAL_DEF) \
	    > $(REHEARSAL_DIR)/layers.txt 2>&1 || { cat $(REHEARSAL_DIR)/layers.txt; exit 1; }
	@cat $(REHEARSAL_DIR)/layers.txt

# the check seen to fail on copies of the rehearsal GDS with a box added on the gate layer
# and on M9, and with an M1 rail moved by 0.1 um, and on a copy of the rehearsal DEF with
# one M5 strap moved by 0.144 um
# The box lies between the M8 and M9 straps, so that it is new on both layers.
REHEARSAL_LAYERS_BAD = $(REHEARSAL_DIR)/bad/layers
REHEARSAL_GDS_EDIT = $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
    top = layout.top_cell(); exec(sys.argv[3]); layout.write(sys.argv[2])'
define metal_only_case
	! $(CHECK_METAL_ONLY) $(REHEARSAL_LAYERS_ARGS) --after $(2) --after-def $(3) > $(REHEARSAL_LAYERS_BAD)/$(1).txt 2>&1
	grep -E '$(4)' $(REHEARSAL_LAYERS_BAD)/$(1).txt
endef
spare-rehearsal-layers-fails: $(REHEARSAL_GDS) $(SPARE_GDS)
	@mkdir -p $(REHEARSAL_LAYERS_BAD)
	$(REHEARSAL_GDS_EDIT) $(REHEARSAL_GDS) $(REHEARSAL_LAYERS_BAD)/added.gds \
	    'for layer in ((7, 0), (90, 0)): top.shapes(layout.layer(*layer)).insert(db.DBox(24, 24, 24.2, 24.2))'
	$(call metal_only_case,added,$(REHEARSAL_LAYERS_BAD)/added.gds,$(REHEARSAL_DEF),^metal-only: FAIL$(comma) Gate differs; M9 differs$$)
	$(REHEARSAL_GDS_EDIT) $(REHEARSAL_GDS) $(REHEARSAL_LAYERS_BAD)/moved_rail.gds \
	    'rails = top.shapes(layout.layer(19, 0)); rails.transform(next(iter(rails.each())), db.DTrans(0, 0.1))'
	$(call metal_only_case,moved_rail,$(REHEARSAL_LAYERS_BAD)/moved_rail.gds,$(REHEARSAL_DEF),^metal-only: FAIL$(comma) M1 differs outside the V1 enclosures$$)
	awk '/^SPECIALNETS/ {inside = 1} inside && !moved && $$1 == "NEW" && $$2 == "M5" && $$6 == "STRIPE" \
	    {$$8 += 144; $$12 += 144; moved = 1} {print}' $(REHEARSAL_DEF) > $(REHEARSAL_LAYERS_BAD)/moved_strap.def
	! cmp -s $(REHEARSAL_DEF) $(REHEARSAL_LAYERS_BAD)/moved_strap.def
	$(call metal_only_case,moved_strap,$(REHEARSAL_GDS),$(REHEARSAL_LAYERS_BAD)/moved_strap.def,^metal-only: FAIL$(comma) supply wiring of VDD differs$$)
	$(call metal_only_case,absent,$(REHEARSAL_LAYERS_BAD)/absent.gds,$(REHEARSAL_DEF),^metal-only: FAIL$(comma) no GDS )

.PHONY: spare-rehearsal spare-rehearsal-fails spare-rehearsal-checks spare-rehearsal-slack spare-rehearsal-layers \
    spare-rehearsal-layers-fails
