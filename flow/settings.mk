DESIGN_NAME = lerici_sch
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NUM_CORES = 8

# synthesis
STAGING_DEPTH = 4
ASAP7_USE_VT = LVT SLVT
SYNTH_EFFORT = medium
SYNTH_SEED = 0
PORT_BUFFER = BUFx2_ASAP7_75t_L
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# floorplan
# The outline was sized once, at the RTL freeze, for 50% utilization and a
# height 1.4 times the width. A later netlist changes the utilization, never the outline.
DIE_WIDTH = 150.768
DIE_HEIGHT = 211.68
CORE_MARGIN = 1.08
CORE_UTILIZATION = 50
MAX_UTILIZATION = 62
CORE_ASPECT_RATIO = 1.4
PLACE_SITE = asap7sc7p5t
PLACE_GRID_X = 0.432
PLACE_GRID_Y = 2.16
WEST_BAND = 24
EAST_BAND = 6
SENSOR_INSTANCE = u_sensor
SENSOR_CHANNEL = 22
SENSOR_HALO = 4
SENSOR_BLOCKED_LAYERS = M1 M2 M3 M4
MACRO_ROWS_HALO_X = 1.08
# width of the strip beside each SRAM that holds its arbiter's registers, at about 57% fill
REGISTER_FENCE_WIDTH = 10
MACRO_ROWS_HALO_Y = 0.54
IO_PLACER_H = M4
IO_PLACER_V = M5
MIN_ROUTING_LAYER = M2
MIN_CLK_ROUTING_LAYER = M4
MAX_ROUTING_LAYER = M7

# power grid and taps
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TAPCELL_DISTANCE = 24
M8_RESISTANCE = 8.4e-3
M8_CAPACITANCE = 1.5e-1
M9_RESISTANCE = 8.9e-3
M9_CAPACITANCE = 1.5e-1

# scan
SCAN_CHAINS = 8
SCAN_CLOCK = clk
SCAN_REG_CLOCK = reg_clk
SCAN_ENABLE = scan_en
SCAN_ENABLE_FANOUT = 24
SCAN_EXCLUDE = *stage1*
SCAN_BUFFER = BUFx2_ASAP7_75t_L
SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
# The tree is kept from timing repair, which would otherwise remove its buffers on
# paths short of setup and leave enable nets over the fanout.
SCAN_ENABLE_KEEP = 1

# placement
PLACE_DENSITY = 0.62
GPL_TIMING_DRIVEN = 1
GPL_ROUTABILITY_DRIVEN = 1
GPL_SEED = 1
CLOCK_WIRE_LAYER = M5
SLEW_MARGIN = 10
CAP_MARGIN = 10
# The repairs keep 40 ps of setup slack in the flow's own timing, which reads
# about 14 ps below sign-off's, so that the larger arbiter keeps the sign-off
# margin of the block before it.
SETUP_MARGIN = 40
