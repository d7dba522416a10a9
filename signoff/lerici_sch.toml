include = ["signoff/lerici_sch.limits.toml", "signoff/bumps.toml"]
design = "designs/lerici_sch.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final/lerici_sch.def"
gds = "build/flow/final/lerici_sch.gds"

# gaps at the short edges of wires on M2, M3, M8 and M9, measured over the whole die,
# since the kit's deck drops its markers of these rules wherever a wire's long edge
# touches them (signoff/pending, row short-edge-gaps)
[decks]
own = ["signoff/rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# register data bits above the widest register
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "the register port carries 16 data bits, and no writable register is wider than 12 bits, so writes ignore bits 15:12 as the register map states"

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

# one accepted grant per cell time while a queue is backlogged
[[goal]]
figure = "bench_stale_entry_idle_cells"
max = 0

# power over the first measurement of the workload, before its clk resets and refills
[power]
to_ns = "workload_steady_end_ns"
