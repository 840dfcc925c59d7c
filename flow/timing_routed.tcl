# routed timing of one stage at one corner, with sign-off's extraction

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "final"}]
read_stage $stage

# parasitics
# The technology LEF gives the cut layers no resistance, so sign-off sets the
# kit's via values before it extracts, and so does this.
set corner $::env(TIMING_CORNER)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
set spef $stage_dir/$stage.$corner.spef
write_spef $spef
read_spef $spef

# constraints
# The SDC picks the register nearest the mean clock arrival for the port
# budgets, so the extracted wires must be in before it is read. The SPEF is
# read again afterwards because a load set after the first read does not
# reach the nets that the SDC has already timed.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $spef

# reports
set report $stage_dir/$stage.$corner
report_checks -path_delay max -sort_by_slack -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 4 > $report.setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 4 > $report.hold.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 100 -format end -digits 4 > $report.setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 100 -format end -digits 4 > $report.hold_ends.rpt

puts "timing $stage $corner, common clock path credit $::sta_crpr_enabled ($::sta_crpr_mode):"
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
