# spare cells on the routed 1.4 database of each grade
# The grade's make reads GRADE=1ghz, so one set of rules builds both levels.
SPARE_DIR = $(if $(filter 1ghz,$(GRADE)),build/1ghz_spare,build/spare)
SPARE_BASE_DIR = $(ECO3_DIR)
SPARE_FINAL = $(SPARE_DIR)/final
SPARE_DEF = $(SPARE_FINAL)/$(DESIGN_NAME).def
SPARE_GDS = $(SPARE_FINAL)/$(DESIGN_NAME).gds
SPARE_LEVEL = $(DESIGN_NAME)_$(notdir $(SPARE_DIR))

# island grid and mix
# The grid keeps every cell within SPARE_PLACE_REACH of an island's point, which leaves
# room for the island's own width inside the specification's reach of 20 um.
export SPARE_PITCH = 19
export SPARE_PLACE_REACH ?= 19.5
export SPARE_EDGE_MARGIN = 1
export SPARE_BIN = 2
export SPARE_SHIFT = 4
export SPARE_WINDOW = 6
export SPARE_CELL_SUFFIX = _ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1
export SPARE_TIE_LOW = TIELOx1
export SPARE_KINDS = INVx1 INVx1 BUFx2 HB1xp67 NAND2x1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 XOR2x1 SDFHx1 DFFASRHQNx1
export SPARE_SOUTH_KINDS = DFFASRHQNx1 DFFASRHQNx1 SDFHx1 INVx1 INVx1 NOR2x1 BUFx2
export SPARE_TIE_HIGH_PINS = DFFASRHQNx1_ASAP7_75t_L/RESETN DFFASRHQNx1_ASAP7_75t_L/SETN
SPARE_VARS = $(ECO_VARS) FILL_CELLS PHYSICAL_CELLS SPARE_PITCH SPARE_PLACE_REACH SPARE_EDGE_MARGIN SPARE_BIN SPARE_SHIFT SPARE_WINDOW \
    SPARE_CELL_SUFFIX SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_KINDS SPARE_SOUTH_KINDS SPARE_TIE_HIGH_PINS

# islands placed, tied, routed and filled in one run on the base
$(SPARE_DIR)/spare.stamp: FORCE | $(SPARE_BASE_DIR)/finish.odb
	@mkdir -p $(@D)
	$(call stamp,$(SPARE_BASE_DIR)/finish.stamp $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/functional_eco_procs.tcl $(BACKEND_FILES),$(SPARE_VARS))

$(SPARE_DIR)/finish.odb: $(SPARE_DIR)/spare.stamp
	@start=$$(date +%s); \
	RESULTS_DIR=$(SPARE_DIR) ECO_NAME=spare SPARE_BASE=$(SPARE_BASE_DIR)/finish.odb ECO_START_CELLS=$(SPARE_DIR)/start_cells.txt \
	    $(PNR_RUN) $(SPARE_DIR)/spare.log $(FLOW_DIR)/spare_cells.tcl > /dev/null \
	    || { tail -20 $(SPARE_DIR)/spare.log; exit 1; }; \
	echo "spare $$(( $$(date +%s) - start )) s" | tee -a $(SPARE_DIR)/times.txt

$(SPARE_DIR)/gds.stamp: FORCE | $(SPARE_DIR)/finish.odb
	$(call stamp,$(SPARE_DIR)/spare.stamp $(SCRIPTS_DIR)/merge_gds.py,GDS_FILES GDS_ALLOW_EMPTY)

$(SPARE_GDS): $(SPARE_DIR)/gds.stamp
	$(PYTHON_EXE) $(SCRIPTS_DIR)/merge_gds.py --def $(SPARE_DEF) --lyt $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --output $@ \
	    > $(SPARE_DIR)/gds.log 2>&1 || { tail -5 $(SPARE_DIR)/gds.log; exit 1; }

spare: $(SPARE_GDS)

# reach of the islands, and the 1.2 and 1.4 ECO cells against the mix
# The 1.2 cells are taken where the 850 MHz layout placed them, in both grades.
SPARE_KIND_ARGS = --kinds $(foreach kind,$(SPARE_TIE_HIGH) $(SPARE_TIE_LOW) $(sort $(SPARE_KINDS)),$(kind)$(SPARE_CELL_SUFFIX))
CHECK_SPARE_REACH = python3 $(SCRIPTS_DIR)/check_spare_reach.py --lef $(LEF_FILES) --physical $(PHYSICAL_CELLS) \
    $(SPARE_KIND_ARGS) --reach 20
SPARE_ECO_ARGS = --eco 1.2 build/eco2/final/$(DESIGN_NAME).def build/eco2/start_cells.txt \
    --eco 1.4 $(ECO3_DIR)/final/$(DESIGN_NAME).def $(ECO3_DIR)/start_cells.txt
spare-reach-check: $(SPARE_DIR)/finish.odb
	$(CHECK_SPARE_REACH) --def $(SPARE_DEF) $(SPARE_ECO_ARGS)

# the check seen to fail on the level's layout with the even-numbered islands taken out, and
# on a small case whose one island lacks a kind
spare-reach-check-fails: $(SPARE_DIR)/finish.odb
	grep -v -E '^ *- spare_i[0-9]*[02468]_' $(SPARE_DEF) > $(SPARE_DIR)/thinned.def
	! $(CHECK_SPARE_REACH) --def $(SPARE_DIR)/thinned.def $(SPARE_ECO_ARGS)
spare-reach-case-fails:
	! $(CHECK_SPARE_REACH) --def tests/cases/spare_island.def

.PHONY: spare spare-reach-check spare-reach-check-fails spare-reach-case-fails

# the block with the islands highlighted, their flops in a second colour
SPARE_PICTURE = $(SPARE_FINAL)/$(DESIGN_NAME)_spare_cells.png
spare-picture: $(SPARE_PICTURE)
$(SPARE_DIR)/picture.stamp: FORCE | $(SPARE_DIR)/finish.odb
	$(call stamp,$(SPARE_DIR)/spare.stamp $(FLOW_DIR)/functional_eco_picture.tcl,)
$(SPARE_PICTURE): $(SPARE_DIR)/picture.stamp
	DEF_FILE=$(SPARE_DEF) PICTURE=$(SPARE_DIR)/cells_full.png PICTURE_RESOLUTION=0.15 ECO_NAME=spare \
	    ECO_PICTURE_FLOPS='spare_*_sdfh_* spare_*_dffasrhqn_*' ECO_PICTURE_AREA= \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init $(FLOW_DIR)/functional_eco_picture.tcl \
	    > $(SPARE_DIR)/cells_picture.log 2>&1
	@test -s $(SPARE_DIR)/cells_full.png || { tail -5 $(SPARE_DIR)/cells_picture.log; exit 1; }
	convert $(SPARE_DIR)/cells_full.png -resize 40% -colors 48 $@

.PHONY: spare-picture

# own checks of the spare level's database
# The RTL and bench are those of release 1.4, whose own benches run at its level; these are
# the checks of the layout, the netlist and its chains, the clock trees and the reset copy.
SPARE_CHECK_VARS = FINAL_DIR=$(SPARE_FINAL) SIGNOFF_OUT=build/signoff/$(SPARE_LEVEL) SIM_LOG_DIR=build/sim/$(notdir $(SPARE_DIR)) \
    RESET_ASSERTION_DIR=$(SPARE_DIR) CLOCK_TREE_SHOW="--clock clk reg_clk --show '*u_clk_reset_copy*' '*done_fresh_q*' '*finish_q*'"
SPARE_OWN_CHECKS = backend-checks scan-shift scan-shift-fails four-state reset-assertion-check spare-reach-check spare-reach-check-fails
spare-checks:
	$(MAKE) -k $(SPARE_CHECK_VARS) -o $(SPARE_FINAL)/$(DESIGN_NAME).v $(SPARE_OWN_CHECKS)

.PHONY: spare-checks

# hand-off views of the spare level, its list of spares and its abstract against its base's
$(eval $(call level_handoff,spare,SPARE))
SPARE_LIST = $(SPARE_HANDOFF)/$(DESIGN_NAME)_spares.tsv
$(SPARE_LIST): $(SPARE_DIR)/finish.odb $(SCRIPTS_DIR)/spare_list.py $(SCRIPTS_DIR)/check_spare_reach.py
	@mkdir -p $(@D)
	python3 $(SCRIPTS_DIR)/spare_list.py --def $(SPARE_DEF) --lef $(LEF_FILES) --output $@
spare-handoff: $(SPARE_LIST)

spare-abstract-check: spare-handoff $(ECO3_HANDOFF)/$(DESIGN_NAME).lef
	cmp $(ECO3_HANDOFF)/$(DESIGN_NAME).lef $(SPARE_HANDOFF)/$(DESIGN_NAME).lef
	@echo "abstract: the LEF of $(SPARE_DIR) equals that of its base $(ECO3_DIR)"

.PHONY: spare-abstract-check
