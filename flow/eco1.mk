# pass-disable ECO on the routed 1.0 database

ECO1_DIR = build/eco1
ECO1_SOURCES = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_RESYNTH = $(ECO1_DIR)/resynth
ECO1_FINAL = $(ECO1_DIR)/final
ECO1_START = $(RESULTS_DIR)/finish.odb
ECO1_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
ECO1_EDITS = $(ECO1_DIR)/edits.tcl
ECO1_GDS = $(ECO1_FINAL)/$(DESIGN_NAME).gds
ECO1_DEF = $(ECO1_FINAL)/$(DESIGN_NAME).def
ECO1_VERILOG = $(ECO1_FINAL)/$(DESIGN_NAME).v
ECO1_COPIED = $(RTL_FILE_LIST) $(RTL_FILES) tb/lerici_sch_tb.sv tb/first_grant_check.sv tb/read_enable_count.sv $(wildcard tests/unit/*.sv)

# patched copy of the sources
# The file list of the copy names the copied files, since synthesis would otherwise
# find the originals under the same relative names.
$(ECO1_SOURCES)/stamp: $(ECO1_PATCHES) $(ECO1_COPIED)
	rm -rf $(ECO1_SOURCES) && mkdir -p $(ECO1_SOURCES)
	cp --parents $(ECO1_COPIED) $(ECO1_SOURCES)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO1_SOURCES)/rtl/|' $(RTL_FILE_LIST) > $(ECO1_SOURCES)/$(RTL_FILE_LIST)
	touch $@

eco1-sources: $(ECO1_SOURCES)/stamp

# RTL of the patched copy for the own simulations, read once the copy exists
ECO1_RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(ECO1_SOURCES)/$(RTL_FILE_LIST) 2>/dev/null)

# resynthesis of the patched RTL, which equivalence compares with the ECO netlist
eco1-synth: $(ECO1_SOURCES)/stamp
	$(MAKE) RESULTS_DIR=$(ECO1_RESYNTH) RTL_FILE_LIST=$(ECO1_SOURCES)/$(RTL_FILE_LIST) synth

# unit benches of the patched copy, in a make of their own that reads its file list
eco1-unit-bench: $(ECO1_SOURCES)/stamp
	$(MAKE) unit-bench SIM_RTL_FILES="$(ECO1_RTL_FILES)" UNIT_DIR=$(ECO1_SOURCES)/tests/unit SIM_LOG_DIR=build/sim/eco1

# edits found on the routed 1.0 netlist
$(ECO1_EDITS): $(ECO1_NETLIST) $(SCRIPTS_DIR)/eco1_edits.py
	@mkdir -p $(ECO1_DIR)
	python3 $(SCRIPTS_DIR)/eco1_edits.py --netlist $(ECO1_NETLIST) --liberty $(LIB_FILES) \
	    --output $@.new --report $(ECO1_DIR)/edits.txt
	mv $@.new $@

# edits placed and routed, then repaired and filled
ECO1_ENV = RESULTS_DIR=$(ECO1_DIR) ECO_START=$(ECO1_START) ECO_EDITS=$(ECO1_EDITS) \
    ECO_START_CELLS=$(ECO1_DIR)/start_cells.txt
$(ECO1_DIR)/eco1_route.odb: $(ECO1_EDITS) $(ECO1_START) $(FLOW_DIR)/eco1.tcl $(FLOW_DIR)/eco1_procs.tcl $(BACKEND_FILES)
	@start=$$(date +%s); \
	$(ECO1_ENV) $(PNR_RUN) $(ECO1_DIR)/eco1_route.log $(FLOW_DIR)/eco1.tcl > /dev/null \
	    || { tail -20 $(ECO1_DIR)/eco1_route.log; exit 1; }; \
	echo "eco1 route $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_DIR)/times.txt

$(ECO1_DIR)/finish.odb: $(ECO1_DIR)/eco1_route.odb $(FLOW_DIR)/eco1_repair.tcl
	@start=$$(date +%s); \
	$(ECO1_ENV) $(PNR_RUN) $(ECO1_DIR)/eco1.log $(FLOW_DIR)/eco1_repair.tcl > /dev/null \
	    || { tail -20 $(ECO1_DIR)/eco1.log; exit 1; }; \
	echo "eco1 repair $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_DIR)/times.txt

$(ECO1_GDS): $(ECO1_DIR)/finish.odb $(SCRIPTS_DIR)/merge_gds.py
	$(PYTHON_EXE) $(SCRIPTS_DIR)/merge_gds.py --def $(ECO1_DEF) --lyt $(KLAYOUT_TECH) --lef $(LEF_FILES) \
	    --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --output $@ > $(ECO1_DIR)/gds.log 2>&1 \
	    || { tail -5 $(ECO1_DIR)/gds.log; exit 1; }

eco1: $(ECO1_GDS) eco1-synth

# hand-off views of the ECO database, by the scripts of the 1.0 views
ECO1_HANDOFF = $(ECO1_DIR)/handoff
ECO1_HANDOFF_RUN = RESULTS_DIR=$(ECO1_DIR) HANDOFF_DIR=$(ECO1_HANDOFF) $(PNR_RUN)
ECO1_HANDOFF_VIEWS = $(ECO1_HANDOFF)/$(DESIGN_NAME).gds $(ECO1_HANDOFF)/$(DESIGN_NAME).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/$(DESIGN_NAME)_$(corner).lib) \
    $(ECO1_HANDOFF)/$(DESIGN_NAME)_shift.sdc

$(ECO1_HANDOFF)/$(DESIGN_NAME).lef: $(ECO1_DIR)/finish.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl
	@mkdir -p $(@D)
	$(ECO1_HANDOFF_RUN) $(@D)/layout.log $(FLOW_DIR)/handoff.tcl > /dev/null || { tail -20 $(@D)/layout.log; exit 1; }
	@for view in $(DESIGN_NAME).v $(DESIGN_NAME).spef $(DESIGN_NAME)_func.sdc; do \
	    test -s $(@D)/$$view || { echo "$(@D)/$$view was not written"; exit 1; }; done

$(ECO1_HANDOFF)/$(DESIGN_NAME)_%.lib: $(ECO1_DIR)/finish.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl $(HANDOFF_SDC)
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* LIB_FILES="$(HANDOFF_LIB_FILES_$*)" SDC_FILE=$(HANDOFF_SDC) \
	    $(ECO1_HANDOFF_RUN) $(@D)/$*.log $(FLOW_DIR)/handoff.tcl > /dev/null || { tail -20 $(@D)/$*.log; exit 1; }

$(ECO1_HANDOFF)/$(DESIGN_NAME)_shift.sdc: $(ECO1_DIR)/finish.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl constraints/shift.sdc
	@mkdir -p $(@D)
	HANDOFF_MODE=shift SDC_FILE=constraints/shift.sdc \
	    $(ECO1_HANDOFF_RUN) $(@D)/shift.log $(FLOW_DIR)/handoff.tcl > /dev/null || { tail -20 $(@D)/shift.log; exit 1; }

$(ECO1_HANDOFF)/$(DESIGN_NAME).gds: $(ECO1_GDS)
	@mkdir -p $(@D)
	cp $< $@

eco1-handoff: $(ECO1_HANDOFF_VIEWS)

# release 1.1 hands off the ECO database beside the 1.0 views
handoff: eco1-handoff

# the ECO views loaded back by the checks of the 1.0 views, which must not
# rebuild them from the 1.0 database
eco1-handoff-check: $(ECO1_HANDOFF_VIEWS)
	$(MAKE) HANDOFF_DIR=$(ECO1_HANDOFF) -o $(RESULTS_DIR)/finish.odb -o $(HANDOFF_SDC) -o $(FINAL_GDS) handoff-check

# the ECO's cells highlighted over the macros, reduced to a small file
ECO1_CELLS_PICTURE = $(ECO1_FINAL)/$(DESIGN_NAME)_eco1_cells.png
eco1-cells-picture: $(ECO1_CELLS_PICTURE)
$(ECO1_CELLS_PICTURE): $(ECO1_DIR)/finish.odb $(FLOW_DIR)/eco1_picture.tcl
	DEF_FILE=$(ECO1_DEF) PICTURE=$(ECO1_DIR)/cells_full.png PICTURE_RESOLUTION=0.15 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -no_init $(FLOW_DIR)/eco1_picture.tcl \
	    > $(ECO1_DIR)/cells_picture.log 2>&1
	@test -s $(ECO1_DIR)/cells_full.png || { tail -5 $(ECO1_DIR)/cells_picture.log; exit 1; }
	convert $(ECO1_DIR)/cells_full.png -resize 40% -colors 48 $@

# routed ECO layout, small picture without the supply straps
ECO1_PICTURE = $(ECO1_FINAL)/$(DESIGN_NAME)_small.png
eco1-pictures: $(ECO1_PICTURE) $(ECO1_CELLS_PICTURE)
$(ECO1_PICTURE): $(ECO1_DIR)/finish.odb $(FLOW_DIR)/layout_picture.tcl
	DEF_FILE=$(ECO1_DEF) PICTURE=$@ PICTURE_RESOLUTION=0.6 PICTURE_HIDDEN_LAYERS="M8 M9" \
	    $(PICTURE_RUN) > $(ECO1_DIR)/small_picture.log 2>&1
	@test -s $@ || { tail -5 $(ECO1_DIR)/small_picture.log; exit 1; }

.PHONY: eco1-cells-picture eco1-unit-bench eco1 eco1-sources eco1-synth eco1-pictures eco1-handoff eco1-handoff-check
