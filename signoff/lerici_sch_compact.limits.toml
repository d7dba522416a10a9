# Lerici-SCH compact derivative: the 850 MHz limits of lerici_sch in at least 10% less die area.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.thermal_sensor = 0.42

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["xbar_*"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_output_grant_pct_min"
min = 85.0

[[goal]]
figure = "bench_class_share_error_pct"
max = 1.0

[[goal]]
figure = "bench_empty_list_latency_cycles"
max = 12

# one accepted grant per cell time while a queue is backlogged, with every pass-disable bit clear
[[goal]]
figure = "bench_stale_entry_idle_cells"
max = 0

# no register write lost after a reg_clk reset, as in release 1.2
[[goal]]
figure = "bench_reg_reset_lost_writes"
max = 0

# no acknowledge from a done level raised before a clk reset, as in release 1.4
[[goal]]
figure = "bench_reg_ack_in_clk_reset"
max = 0

# 90% of the outline at rtl freeze (31,915 um2), still 1.4 times as tall as it is wide
# and sized at 50% starting utilization of the derivative's own first synthesis
[[goal]]
figure = "die_area_um2"
max = 28723
