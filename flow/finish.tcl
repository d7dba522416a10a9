source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners eco

# fill
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

# final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
set final $::env(RESULTS_DIR)/final
file mkdir $final
save_stage finish
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).pg.v
write_sdc $final/$::env(DESIGN_NAME).sdc

# parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$::env(DESIGN_NAME).spef
read_spef $final/$::env(DESIGN_NAME).spef
report_corners "routed and extracted"
