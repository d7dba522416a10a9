source $::env(FLOW_DIR)/common.tcl
load_stage floorplan

set block [ord::get_db_block]

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# sensor centre
set sensor [$block findInst $::env(SENSOR_INSTANCE)]
set box [$sensor getBBox]
set sensor_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set sensor_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# core grid
# The straps are offset so that the sensor centre falls midway between a VDD
# and a VSS strap, which leaves room on M9 for the VDDA strap. Note that pdngen
# puts the strap centre, not its edge, at the offset.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$pitch / 2 - 0.12}] -pitch $pitch \
    -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$pitch / 2 - 0.288}] -pitch $pitch \
    -offset 0.513 -nets {VDD VSS}
set pitch 10.8
set offset [expr {fmod($sensor_x - $core_x + $pitch / 4, $pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch / 2 - 0.544}] -pitch $pitch \
    -offset $offset -nets {VDD VSS}
# M8 runs at half the M9 pitch, since it spreads each bump's current east and
# west to the M9 straps and so sets most of the static drop.
set pitch 10.0
set offset [expr {fmod($sensor_y - $core_y + $pitch / 4, $pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] -pitch $pitch \
    -offset $offset -nets {VDD VSS}
set pitch 20.0
set offset [expr {fmod($sensor_x - $core_x + $pitch / 4, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$pitch / 2 - 1.6}] -pitch $pitch \
    -offset $offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches than the default arrays, which break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grid
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.5 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# VDDA strap and pin over the sensor
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $pitch \
    -offset [expr {$sensor_x - $core_x}] -number_of_straps 1 -nets VDDA

# sensor grid
# The sensor has VDD, VSS and VDDA rails on M6. Its own M7 and M8 straps join
# them, with the VDDA stack in the middle and VDD and VSS straps clear of it.
# M7 may be at most 0.64 um wide and never an even multiple of its 0.032 um
# minimum (kit rules M7.W.2 and M7.W.3), so VDDA comes down to M6 on three
# straps of 0.544 um, 17 times the minimum, with their centres 1 um apart.
define_pdn_grid -name sensor -macro -instances "^$::env(SENSOR_INSTANCE)\$" -grid_over_boundary
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 2.456 -pitch 12 -offset 2 -nets {VDD VSS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.456 -pitch 1.0 -offset 9 -number_of_straps 3 -nets VDDA
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 7.4 -pitch 18 -offset 1.7 -nets {VDD VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -pitch 14 -offset 7 -number_of_straps 1 -nets VDDA
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

save_stage pdn
