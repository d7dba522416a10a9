include = ["signoff/lerici_sch_1ghz.limits.toml", "signoff/bumps.toml"]
design = "designs/lerici_sch_1ghz.json"

[files]
synth = "build/1ghz/flow/synth.v"
def = "build/1ghz/flow/final/lerici_sch.def"
gds = "build/1ghz/flow/final/lerici_sch.gds"

[frozen]
start = "build/eco2/final/lerici_sch.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a new implementation of the 1.2 RTL that the chip places in the slots of the 850 MHz block, so its ports, pin shapes, pin order and outline are those of the routed 1.2 database"

# gaps at the short edges of wires on M2, M3, M8 and M9, measured over the whole die,
# since the kit's deck drops its markers of these rules wherever a wire's long edge
# touches them (signoff/pending, row short-edge-gaps)
[decks]
own = ["signoff/rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["build/1ghz/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/1ghz/constraints/shift.sdc"]

# the kit's model has other ports and ORs its writes
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor.v"]

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously and released through a reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level_q*", "u_register_port.done_level_q*"]
reason = "four-phase handshake levels, each taken into the other domain by a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.host_write_q*", "u_register_port.host_address_q*", "u_register_port.host_wdata_q*", "u_register_port.read_data_q*"]
reason = "held stable by the handshake and loaded only after the synchronized request or done level"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# one accepted grant per cell time while a queue is backlogged, with every pass-disable bit clear
[[goal]]
figure = "bench_stale_entry_idle_cells"
max = 0

# with a pass-disable bit set, the rule of the parked queues alone
# Stale entries cost cell times again, which shows that the bit acts.
[[goal]]
figure = "bench_stale_entry_idle_cells_disabled"
min = 1

[[goal]]
figure = "bench_empty_list_latency_disabled_cycles"
max = 12

# The outputs of the small-list phase give 86.5% or more with their bits clear,
# and each LEAVING head costs one cell time with the bit set.
[[goal]]
figure = "bench_output_grant_pct_disabled_min"
min = 80

# power over the first measurement of the workload, before its clk resets and refills
[power]
to_ns = "workload_steady_end_ns"
