include = ["signoff/lerici_sch_1ghz.limits.toml", "signoff/bumps.toml"]
design = "designs/lerici_sch_1ghz_eco3.json"

[files]
synth = "build/1ghz_eco3/resynth/synth.v"
def = "build/1ghz_spare_rehearsal/final/lerici_sch.def"
gds = "build/1ghz_spare_rehearsal/final/lerici_sch.gds"

[frozen]
start = "build/1ghz_spare/final/lerici_sch.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rehearsal rebuilds the function of the 16 cells of the 1.4 change from the spare cells of the 1.5 database of the 1 GHz grade, and the 16 cells stay in place unused, so every cell, the fill and the supply grid are those of the start"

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
# rst_n also enters the reg_clk domain, at the two flops of the copy of the clk reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_copy.*"]
reason = "asserted asynchronously at the reg_clk copy of the clk reset, which holds reg_ack back, and released through that reset_sync on reg_clk"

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
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the finish register of the ECO is stitched into the chain of its neighbour, where the spare that takes it over is wired into its place"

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

# no register write lost after a reg_clk reset
[[goal]]
figure = "bench_reg_reset_lost_writes"
max = 0

# no acknowledge from a done level raised before a clk reset
[[goal]]
figure = "bench_reg_ack_in_clk_reset"
max = 0

# a metal-only change adds no cell
[[goal]]
figure = "cells_added"
max = 0

# 37 nets in both grades: the 25 that the cells of the change read or drive, the 6 inside
# the functions built from two or three spares, the tie nets of the islands used and the
# reg_clk leaf of the flops
[[goal]]
figure = "nets_rerouted"
max = 37
