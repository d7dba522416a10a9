# netlist simulations of the routed block

# The kit ships RVT cell models only. Run-time copies are renamed to the flavours
# that the netlist uses, outside the repository.
SIM_DIR = build/sim/netlist
SIM_LOG_DIR ?= build/sim
BENCH_DIR ?= tb
SIM_RTL_FILES ?= $(RTL_FILES)
STDCELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
NETLIST_MODELS = $(foreach vt,$(VT_TAGS),$(patsubst %.v,$(SIM_DIR)/%_$(vt).v,$(notdir $(STDCELL_MODELS))))
MACRO_MODELS = views/fakeregfile_128x64.v views/thermal_sensor.v
SIM_SEED = 1
BENCH_PERIOD_NS ?= 1.176

$(SIM_DIR)/%_L.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(SIM_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(SIM_DIR)/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(SIM_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# every chain flushed, its length measured and a random pattern shifted through it
# Spare scan flops are on no chain, so the count leaves out the spare_ cells.
SCAN_NETLIST ?= $(FINAL_NETLIST)
scan-shift: $(SCAN_NETLIST) $(NETLIST_MODELS)
	@mkdir -p $(SIM_LOG_DIR)/netlist
	$(SIM) sim -nospecify --seed $(SIM_SEED) --top scan_shift_tb \
	    +flops=$$(grep -E '^ *SDFH' $(SCAN_NETLIST) | grep -cv -E '^ *SDFH\S+ +spare_') \
	    tests/netlist/scan_shift_tb.sv $(SCAN_NETLIST) $(NETLIST_MODELS) $(MACRO_MODELS) \
	    > $(SIM_LOG_DIR)/netlist/scan_shift.log 2>&1 || { tail -20 $(SIM_LOG_DIR)/netlist/scan_shift.log; exit 1; }
	grep -E "^chain|SCAN PASS" $(SIM_LOG_DIR)/netlist/scan_shift.log

# the check seen to fail on a copy of the netlist with its first scan input tied low
SCAN_BROKEN = $(SIM_LOG_DIR)/netlist/broken_chain.v
scan-shift-fails: $(SCAN_NETLIST) $(NETLIST_MODELS)
	@mkdir -p $(dir $(SCAN_BROKEN))
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_NETLIST) > $(SCAN_BROKEN)
	! cmp -s $(SCAN_NETLIST) $(SCAN_BROKEN)
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_BROKEN) SIM_LOG_DIR=$(SIM_LOG_DIR)/broken_chain
	grep -E "chains hold [0-9]+ flops, the netlist has" $(SIM_LOG_DIR)/broken_chain/netlist/scan_shift.log

# no control output unknown after reset, four-state from an unknown start
four-state: $(FINAL_NETLIST) $(NETLIST_MODELS)
	@mkdir -p $(SIM_LOG_DIR)/netlist
	$(SIM) sim -nospecify --seed $(SIM_SEED) --top reset_state_tb \
	    tests/netlist/reset_state_tb.sv $(FINAL_NETLIST) $(NETLIST_MODELS) $(MACRO_MODELS) \
	    > $(SIM_LOG_DIR)/netlist/reset_state.log 2>&1 || { tail -20 $(SIM_LOG_DIR)/netlist/reset_state.log; exit 1; }
	grep -E "RESET PASS" $(SIM_LOG_DIR)/netlist/reset_state.log

$(FINAL_NETLIST): $(RESULTS_DIR)/finish.odb

# the arbiters' own first grant, checked inside the design beside the testbench
# The sign-off bench sees only the ports, so this run binds a checker to every
# arbiter's grant registers. It is also run once with a bound the design can't meet.
FIRST_GRANT_DIR = $(SIM_LOG_DIR)/first_grant
FIRST_GRANT_SOURCES = $(SIM_RTL_FILES) $(BENCH_DIR)/lerici_sch_tb.sv $(BENCH_DIR)/first_grant_check.sv $(NETLIST_MODELS) $(MACRO_MODELS)
first-grant: $(NETLIST_MODELS)
	@mkdir -p $(FIRST_GRANT_DIR)
	$(SIM) sim --seed $(SIM_SEED) --top lerici_sch_tb $(FIRST_GRANT_SOURCES) +test=latency +period_ns=$(BENCH_PERIOD_NS) \
	    > $(FIRST_GRANT_DIR)/latency.log 2>&1 || { tail -20 $(FIRST_GRANT_DIR)/latency.log; exit 1; }
	grep -q "BENCH PASS" $(FIRST_GRANT_DIR)/latency.log
	grep -E "^first grant|FIGURE first_grant_arbiter_cycles" $(FIRST_GRANT_DIR)/latency.log

first-grant-fails: $(NETLIST_MODELS)
	@mkdir -p $(FIRST_GRANT_DIR)
	-$(SIM) sim --seed $(SIM_SEED) --top lerici_sch_tb $(FIRST_GRANT_SOURCES) +test=latency +period_ns=$(BENCH_PERIOD_NS) \
	    +first_grant_limit=6 > $(FIRST_GRANT_DIR)/limit6.log 2>&1
	grep -q "BENCH FAIL" $(FIRST_GRANT_DIR)/limit6.log
	grep -m1 "granted the message for its empty list" $(FIRST_GRANT_DIR)/limit6.log

# listed miss: a write right after a reg_clk reset is lost during a list rebuild
REGISTER_RESET_DIR = $(SIM_LOG_DIR)/register_reset
REGISTER_RESET_SOURCES = $(SIM_RTL_FILES) $(BENCH_DIR)/lerici_sch_tb.sv $(NETLIST_MODELS) $(MACRO_MODELS)
register-reset-case: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_RESET_DIR)
	$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_RESET_SOURCES) +test=reset_reg_rebuild +period_ns=$(BENCH_PERIOD_NS) \
	    > $(REGISTER_RESET_DIR)/reset_reg_rebuild.log 2>&1 || { tail -20 $(REGISTER_RESET_DIR)/reset_reg_rebuild.log; exit 1; }
	grep "FIGURE reg_reset_lost_writes" $(REGISTER_RESET_DIR)/reset_reg_rebuild.log
	grep -q "FIGURE reg_reset_lost_writes [1-9]" $(REGISTER_RESET_DIR)/reset_reg_rebuild.log \
	    || { echo "no write lost, the listed miss no longer shows"; exit 1; }

# listed miss of releases 1.0 to 1.2: reg_ack from a done level raised before a clk reset
# The clk reset cases of the 1.4 bench run on the sources of each of these levels, whose ports are
# those of 1.4, and each level must show an acknowledge later than the bound allows.
ACK_RESET_DIR = $(SIM_LOG_DIR)/ack_reset
ACK_RESET_BENCH = $(ECO3_SOURCES)/tb/lerici_sch_tb.sv
ACK_RESET_RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f)
ACK_RESET_RUN = $(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb
register-ack-reset-case: $(NETLIST_MODELS) eco1-sources eco2-sources eco3-sources
	@mkdir -p $(ACK_RESET_DIR)
	$(ACK_RESET_RUN) $(ACK_RESET_RTL_FILES) $(ACK_RESET_BENCH) $(NETLIST_MODELS) $(MACRO_MODELS) +test=reset_ack +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ACK_RESET_DIR)/$(DESIGN_NAME).log 2>&1 || { tail -20 $(ACK_RESET_DIR)/$(DESIGN_NAME).log; exit 1; }
	$(ACK_RESET_RUN) $(ECO1_RTL_FILES) $(ACK_RESET_BENCH) $(NETLIST_MODELS) $(MACRO_MODELS) +test=reset_ack +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ACK_RESET_DIR)/$(DESIGN_NAME)_eco1.log 2>&1 || { tail -20 $(ACK_RESET_DIR)/$(DESIGN_NAME)_eco1.log; exit 1; }
	$(ACK_RESET_RUN) $(ECO2_RTL_FILES) $(ACK_RESET_BENCH) $(NETLIST_MODELS) $(MACRO_MODELS) +test=reset_ack +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ACK_RESET_DIR)/$(DESIGN_NAME)_eco2.log 2>&1 || { tail -20 $(ACK_RESET_DIR)/$(DESIGN_NAME)_eco2.log; exit 1; }
	@for level in $(DESIGN_NAME) $(DESIGN_NAME)_eco1 $(DESIGN_NAME)_eco2; do \
	    figure=$$(grep "FIGURE reg_ack_in_clk_reset" $(ACK_RESET_DIR)/$$level.log) \
	        || { echo "$$level: no acknowledge figure printed"; exit 1; }; \
	    echo "$$level: $$figure"; \
	    grep -q "FIGURE reg_ack_in_clk_reset [1-9]" $(ACK_RESET_DIR)/$$level.log \
	        || { echo "$$level: no reg_ack in a clk reset, the listed miss no longer shows"; exit 1; }; done

# unit benches of the arbiter, the picker and the top
UNIT_DIR ?= tests/unit
UNIT_ARBITER_SOURCES = $(filter %/secded_encode.sv %/secded_decode.sv %/clock_gate.sv %/sram_2p_128x64.sv \
    %/output_arbiter.sv,$(SIM_RTL_FILES)) views/fakeregfile_128x64.v $(SIM_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101_L.v
unit-bench: $(NETLIST_MODELS)
	@mkdir -p $(SIM_LOG_DIR)/unit
	$(SIM) sim --threads 4 --seed $(SIM_SEED) --top output_arbiter_tb $(UNIT_ARBITER_SOURCES) $(UNIT_DIR)/output_arbiter_tb.sv \
	    > $(SIM_LOG_DIR)/unit/output_arbiter.log 2>&1 || { tail -20 $(SIM_LOG_DIR)/unit/output_arbiter.log; exit 1; }
	$(SIM) sim --threads 4 --seed $(SIM_SEED) --top accept_picker_tb $(filter %/accept_picker.sv,$(SIM_RTL_FILES)) \
	    $(UNIT_DIR)/accept_picker_tb.sv > $(SIM_LOG_DIR)/unit/accept_picker.log 2>&1 \
	    || { tail -20 $(SIM_LOG_DIR)/unit/accept_picker.log; exit 1; }
	$(SIM) sim --threads 4 --seed $(SIM_SEED) --top top_smoke_tb $(SIM_RTL_FILES) $(NETLIST_MODELS) $(MACRO_MODELS) \
	    $(UNIT_DIR)/top_smoke_tb.sv > $(SIM_LOG_DIR)/unit/top_smoke.log 2>&1 || { tail -20 $(SIM_LOG_DIR)/unit/top_smoke.log; exit 1; }
	@for bench in output_arbiter accept_picker top_smoke; do \
	    grep -q "UNIT PASS" $(SIM_LOG_DIR)/unit/$$bench.log || { echo "$$bench: no UNIT PASS"; exit 1; }; \
	    echo "$$bench: UNIT PASS"; done
	$(if $(wildcard $(UNIT_DIR)/register_port_tb.sv),$(MAKE) --no-print-directory register-port-unit)

# grant share of every output with the lists filled in the order of second review case 3
# The bench drives only the top's ports, so every level takes the same file.
# FILL_ORDER_FILL=by_class gives class c the quantum c + 1 and fills the lists from every input
# at once in an order drawn from FILL_ORDER_SEED.
FILL_ORDER_QUANTUM ?= 512
FILL_ORDER_FILL ?= review
FILL_ORDER_SEED ?= 1
FILL_ORDER_THREADS ?= 4
FILL_ORDER_BENCH ?= tests/unit/fill_order_tb.sv
FILL_ORDER_LOG = $(SIM_LOG_DIR)/unit/fill_order$(if $(filter-out review,$(FILL_ORDER_FILL)),_$(FILL_ORDER_FILL)_$(FILL_ORDER_SEED)).log
fill-order-case: $(NETLIST_MODELS)
	@mkdir -p $(SIM_LOG_DIR)/unit
	-$(SIM) sim --threads $(FILL_ORDER_THREADS) --seed $(SIM_SEED) --top fill_order_tb $(SIM_RTL_FILES) $(NETLIST_MODELS) $(MACRO_MODELS) \
	    $(FILL_ORDER_BENCH) +quantum=$(FILL_ORDER_QUANTUM) +period_ns=$(BENCH_PERIOD_NS) \
	    +fill=$(FILL_ORDER_FILL) +fill_seed=$(FILL_ORDER_SEED) > $(FILL_ORDER_LOG) 2>&1
	grep "FIGURE fill_order_grant_pct_min" $(FILL_ORDER_LOG) || { tail -20 $(FILL_ORDER_LOG); exit 1; }
	grep -q "UNIT PASS" $(FILL_ORDER_LOG) || { grep -m1 "UNIT FAIL" $(FILL_ORDER_LOG); exit 1; }

.PHONY: fill-order-case

# unit bench of the register port from release 1.4, at both clk periods
# unit-bench runs it only where the sources hold it, so the benches of 1.0 to 1.3 run as before.
REGISTER_PORT_UNIT_SOURCES = $(filter %/sync_cell.sv %/reset_sync.sv %/register_port.sv,$(SIM_RTL_FILES))
register-port-unit:
	@mkdir -p $(SIM_LOG_DIR)/unit
	$(SIM) sim --threads 4 --seed $(SIM_SEED) --top register_port_tb $(REGISTER_PORT_UNIT_SOURCES) $(UNIT_DIR)/register_port_tb.sv \
	    +clk_period_ns=1.176 > $(SIM_LOG_DIR)/unit/register_port.log 2>&1 || { tail -20 $(SIM_LOG_DIR)/unit/register_port.log; exit 1; }
	$(SIM) sim --threads 4 --seed $(SIM_SEED) --top register_port_tb $(REGISTER_PORT_UNIT_SOURCES) $(UNIT_DIR)/register_port_tb.sv \
	    +clk_period_ns=1.0 > $(SIM_LOG_DIR)/unit/register_port_1ghz.log 2>&1 || { tail -20 $(SIM_LOG_DIR)/unit/register_port_1ghz.log; exit 1; }
	@for bench in register_port register_port_1ghz; do \
	    test "$$(tail -n 1 $(SIM_LOG_DIR)/unit/$$bench.log)" = "UNIT PASS" || { echo "$$bench: no UNIT PASS"; exit 1; }; \
	    echo "$$bench: UNIT PASS"; done

# mutants of the lines that release 1.4 adds to the RTL
# Each mutant is run by the register port's unit bench at both clk periods and by the top bench's
# runs that reach the register port, four simulations at a time on one thread each. The top bench
# is the one of the patched copy, with the cases that the 1.4 bench patch gives it.
ECO3_MUTANT_DIR = $(ECO3_DIR)/mutants
ECO3_MUTANT_UNIT = $(ECO3_SOURCES)/tests/unit/register_port_tb.sv
ECO3_MUTANT_TOP_TESTS = reset_reg registers
ECO3_MUTANT_RUN = python3 $(SCRIPTS_DIR)/rtl_mutants.py --rtl $(ECO3_SOURCES)/rtl --patch eco/eco3/rtl.patch --jobs 4 \
    --simulate '$(SIM) sim --threads 1 --seed $(SIM_SEED) --top {top}' \
    --unit-bench $(ECO3_MUTANT_UNIT) --unit-rtl sync_cell.sv reset_sync.sv register_port.sv \
    --unit-run +clk_period_ns=1.176 --unit-run +clk_period_ns=1.0
eco3-mutants: $(NETLIST_MODELS)
	$(MAKE) --no-print-directory eco3-sources
	$(ECO3_MUTANT_RUN) --cases tests/cases/eco3_mutants.txt --complete --work $(ECO3_MUTANT_DIR)/all \
	    --top-bench $(ECO3_SOURCES)/tb/lerici_sch_tb.sv --top-files $(NETLIST_MODELS) $(MACRO_MODELS) \
	    $(foreach test,$(ECO3_MUTANT_TOP_TESTS),--top-run '+test=$(test) +period_ns=$(BENCH_PERIOD_NS)')

# a rewrite that changes nothing must be reported as a survivor
eco3-mutants-fails:
	$(MAKE) --no-print-directory eco3-sources
	@mkdir -p $(ECO3_MUTANT_DIR)
	! $(ECO3_MUTANT_RUN) --cases tests/cases/eco3_mutants_unobservable.txt --work $(ECO3_MUTANT_DIR)/unobservable \
	    > $(ECO3_MUTANT_DIR)/unobservable.log 2>&1
	grep -m1 "survived the unit bench" $(ECO3_MUTANT_DIR)/unobservable.log

.PHONY: register-port-unit eco3-mutants eco3-mutants-fails

# mutants of release 1.8 that the top bench leaves alive, each run by its unit bench
# The mutant script takes one unit bench a run, so the cases are split by the file they
# mutate and each bench gets those of its own sources.
ECO5_MUTANT_DIR = $(ECO5_DIR)/mutants
ECO5_MUTANT_CASES = tests/cases/eco5_mutants.txt
ECO5_MUTANT_RUN = python3 $(SCRIPTS_DIR)/rtl_mutants.py --rtl $(ECO5_SOURCES)/rtl --patch eco/eco5/rtl.patch --jobs 4
ECO5_MUTANT_SIMULATE = $(SIM) sim --threads 1 --seed $(SIM_SEED) --top {top}
eco5-mutants: eco5-sources $(NETLIST_MODELS)
	@mkdir -p $(ECO5_MUTANT_DIR)
	awk -v RS= -v ORS='\n\n' '/\nfile: accept_picker\.sv\n/' $(ECO5_MUTANT_CASES) > $(ECO5_MUTANT_DIR)/picker.txt
	$(ECO5_MUTANT_RUN) --cases $(ECO5_MUTANT_DIR)/picker.txt --work $(ECO5_MUTANT_DIR)/picker \
	    --simulate '$(ECO5_MUTANT_SIMULATE)' --unit-bench $(ECO5_SOURCES)/tests/unit/accept_picker_tb.sv --unit-rtl accept_picker.sv
	awk -v RS= -v ORS='\n\n' '/\nfile: output_arbiter\.sv\n/' $(ECO5_MUTANT_CASES) > $(ECO5_MUTANT_DIR)/arbiter.txt
	$(ECO5_MUTANT_RUN) --cases $(ECO5_MUTANT_DIR)/arbiter.txt --work $(ECO5_MUTANT_DIR)/arbiter \
	    --simulate '$(ECO5_MUTANT_SIMULATE) $(filter-out %.sv,$(UNIT_ARBITER_SOURCES))' \
	    --unit-bench $(ECO5_SOURCES)/tests/unit/output_arbiter_tb.sv \
	    --unit-rtl secded_encode.sv secded_decode.sv clock_gate.sv sram_2p_128x64.sv output_arbiter.sv

.PHONY: eco5-mutants

# SRAM read enables of the sustained workload, counted beside the testbench
# The counter is bound to every arbiter's SRAM read enable and prints its own verdict after the
# bench's, checking one read per turn over the workload's first measurement. Both verdicts must
# pass. It is also run once with a ratio the design can't meet.
READ_ENABLE_DIR = $(SIM_LOG_DIR)/read_enables
READ_ENABLE_SOURCES = $(SIM_RTL_FILES) $(BENCH_DIR)/lerici_sch_tb.sv $(BENCH_DIR)/read_enable_count.sv $(NETLIST_MODELS) $(MACRO_MODELS)
read-enables: $(NETLIST_MODELS)
	@mkdir -p $(READ_ENABLE_DIR)
	$(SIM) sim --seed $(SIM_SEED) --top lerici_sch_tb $(READ_ENABLE_SOURCES) +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	    > $(READ_ENABLE_DIR)/workload.log 2>&1 || { tail -20 $(READ_ENABLE_DIR)/workload.log; exit 1; }
	grep -E "^read enables|FIGURE sram_read_enables|FIGURE output_grant_pct_min|BENCH (PASS|FAIL)|READ ENABLES (PASS|FAIL)" \
	    $(READ_ENABLE_DIR)/workload.log
	grep -q "BENCH PASS" $(READ_ENABLE_DIR)/workload.log
	grep -q "READ ENABLES PASS" $(READ_ENABLE_DIR)/workload.log

read-enables-fails: $(NETLIST_MODELS)
	@mkdir -p $(READ_ENABLE_DIR)
	-$(SIM) sim --seed $(SIM_SEED) --top lerici_sch_tb $(READ_ENABLE_SOURCES) +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	    +read_enables_per_turn=0.9 > $(READ_ENABLE_DIR)/per_turn.log 2>&1
	grep -q "READ ENABLES FAIL" $(READ_ENABLE_DIR)/per_turn.log
	grep -m1 "per turn" $(READ_ENABLE_DIR)/per_turn.log

.PHONY: scan-shift scan-shift-fails four-state unit-bench first-grant first-grant-fails register-reset-case register-ack-reset-case \
    read-enables read-enables-fails

# the 1.2 bench's register-port checks seen to fail: writes spaced closer than the bound allows,
# the clock bound broken on purpose, a clock ratio that the monitor refuses, and the reg_ack window
# of a clk reset shrunk to nothing
REGISTER_PORT_DIR = $(SIM_LOG_DIR)/register_port
REGISTER_PORT_SOURCES = $(SIM_RTL_FILES) $(BENCH_DIR)/lerici_sch_tb.sv $(NETLIST_MODELS) $(MACRO_MODELS)
WRITE_SPACING_FAILS_PERIODS ?= 8
write-spacing-fails: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_PORT_DIR)
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=registers +period_ns=$(BENCH_PERIOD_NS) \
	    +write_spacing_periods=$(WRITE_SPACING_FAILS_PERIODS) > $(REGISTER_PORT_DIR)/write_spacing.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/write_spacing.log
	grep -m1 "^ERROR .*write spacing" $(REGISTER_PORT_DIR)/write_spacing.log

clock-bound-fails: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_PORT_DIR)
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=reset_reg_ratio +period_ns=$(BENCH_PERIOD_NS) \
	    > $(REGISTER_PORT_DIR)/reset_reg_ratio.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/reset_reg_ratio.log
	grep -m1 "^ERROR .*outside the clock bound" $(REGISTER_PORT_DIR)/reset_reg_ratio.log

clock-monitor-fails: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_PORT_DIR)
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=protocol +period_ns=4.0 \
	    > $(REGISTER_PORT_DIR)/protocol_4ns.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/protocol_4ns.log
	grep -m1 "^ERROR .*clk edges between the reg_clk edges" $(REGISTER_PORT_DIR)/protocol_4ns.log

reset-window-fails: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_PORT_DIR)
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=reset_reg +period_ns=$(BENCH_PERIOD_NS) \
	    +ack_window_edges=0 > $(REGISTER_PORT_DIR)/ack_window.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/ack_window.log
	grep -m1 "^ERROR .*reg_ack rose while the clk domain is in reset or initializing" $(REGISTER_PORT_DIR)/ack_window.log

# the clock rule's bound on the initialization broken on purpose, from the 1.4 bench
# With reg_clk at 5 MHz the initialization after rst_n ends within one reg_clk period, so the
# reg_clk side never sees the cleared done level low and the access across the reset waits.
INIT_BOUND_REG_PERIOD_NS = 200
init-bound-fails: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_PORT_DIR)
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=reset_ack +period_ns=$(BENCH_PERIOD_NS) \
	    +reg_period_ns=$(INIT_BOUND_REG_PERIOD_NS) > $(REGISTER_PORT_DIR)/init_bound.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/init_bound.log
	grep -m1 "^ERROR .*initialization of .* outside the clock bound" $(REGISTER_PORT_DIR)/init_bound.log

.PHONY: write-spacing-fails clock-bound-fails clock-monitor-fails reset-window-fails init-bound-fails

# the protocol run at exactly the period that its clock ratio can't serve
# At a whole ratio of the two clocks the reg_clk edges meet only two cell phases, and the
# run waits for another one until its watchdog stops it.
HANG_PERIOD_NS = 1.0
bench-hang: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_PORT_DIR)
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=protocol \
	    +period_ns=$(HANG_PERIOD_NS) > $(REGISTER_PORT_DIR)/protocol_hang.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/protocol_hang.log
	grep -m1 "watchdog expired" $(REGISTER_PORT_DIR)/protocol_hang.log

# listed bench faults near 1.0 ns
# At 0.995 ns the clock waits half the period rounded to the bench's 1 ps precision, while
# its cell phase model counts the period as given, and the protocol run fails on the
# difference. At 0.996 ns the reg_clk edges drift so slowly through the cell phases that a
# pass-disable case waits longer than its 64-entry grant trace holds.
ROUNDED_PERIOD_NS = 0.995
SLOW_DRIFT_PERIOD_NS = 0.996
bench-period-case: $(NETLIST_MODELS)
	@mkdir -p $(REGISTER_PORT_DIR)
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=protocol \
	    +period_ns=$(ROUNDED_PERIOD_NS) > $(REGISTER_PORT_DIR)/protocol_rounded.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/protocol_rounded.log
	grep -m1 "clk model gives cycle" $(REGISTER_PORT_DIR)/protocol_rounded.log
	-$(SIM) sim --threads 4 --seed $(SIM_SEED) --top lerici_sch_tb $(REGISTER_PORT_SOURCES) +test=protocol \
	    +period_ns=$(SLOW_DRIFT_PERIOD_NS) > $(REGISTER_PORT_DIR)/protocol_slow_drift.log 2>&1
	grep -q "BENCH FAIL" $(REGISTER_PORT_DIR)/protocol_slow_drift.log
	grep -m1 -E "bit set in p0 .*(not traced|not granted next)" $(REGISTER_PORT_DIR)/protocol_slow_drift.log

.PHONY: bench-hang bench-period-case

# hand-off views
$(HANDOFF_LEF): $(RESULTS_DIR)/finish.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(PNR_RUN) $(HANDOFF_DIR)/layout.log $(FLOW_DIR)/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/finish.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=$* LIB_FILES="$(HANDOFF_LIB_FILES_$*)" SDC_FILE=$(HANDOFF_SDC) \
	    $(PNR_RUN) $(HANDOFF_DIR)/$*.log $(FLOW_DIR)/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }
