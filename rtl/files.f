rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2p_128x64.sv
rtl/secded_encode.sv
rtl/secded_decode.sv
rtl/output_arbiter.sv
rtl/request_link.sv
rtl/request_crossbar.sv
rtl/staging_fifo.sv
rtl/accept_picker.sv
rtl/sensor_control.sv
rtl/register_port.sv
rtl/lerici_sch.sv
