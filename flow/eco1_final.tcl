# ECO 1: the spliced layout as the stage's database, DEF and netlists

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_def $::env(ECO_SPLICED_DEF)

# The DEF is read with the run-time SRAM LEF, whose inputs carry gate areas,
# so the antenna check counts the SRAM inputs as sign-off does.
check_antennas -report_file $stage_dir/antenna.rpt

set base $stage_dir/$::env(DESIGN_NAME)
write_db $base.odb
write_def $base.def
write_verilog -remove_cells $::env(FILL_CELLS) $base.v
write_verilog -include_pwr_gnd $base.pwr.v
