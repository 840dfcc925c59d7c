# fill, supply connections and the final DEF and netlists

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_stage $::env(FINAL_FROM)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The DEF is written before any extraction, which would drop the router's
# patches from the database.
set base $stage_dir/$::env(DESIGN_NAME)
write_db $base.odb
write_def $base.def
write_verilog -remove_cells $::env(FILL_CELLS) $base.v
write_verilog -include_pwr_gnd $base.pwr.v
