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

# Every path through the nets that an ECO changed, with the slew and load of
# their pins, when TIMING_NETS_FILE lists them.
if {[info exists ::env(TIMING_NETS_FILE)] && $::env(TIMING_NETS_FILE) ne ""} {
  set names [split [string trim [read [open $::env(TIMING_NETS_FILE)]]]]
  set nets [get_nets $names]
  if {[llength $nets] != [llength $names]} {
    error "timing: [llength $names] changed nets listed, [llength $nets] found"
  }
  foreach {delay kind} {max setup min hold} {
    report_checks -path_delay $delay -through $nets -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack -format end \
      -digits 4 > $report.changed_$kind.rpt
    puts "timing $stage $corner, $kind at the endpoints of paths through the [llength $nets] changed nets:"
    puts [string trimright [read [open $report.changed_$kind.rpt]]]
  }
  report_checks -path_delay max -through $nets -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 4 > $report.changed_worst.rpt

  report_check_types -max_slew -max_capacitance -violators > $report.electrical.rpt
  set electrical [read [open $report.electrical.rpt]]
  set misses 0
  foreach pin [get_pins -of_objects $nets] {
    if {[string first "[get_full_name $pin] " $electrical] >= 0} {
      puts "timing $stage $corner: slew or capacitance over the limit at [get_full_name $pin]"
      incr misses
    }
  }
  puts "timing $stage $corner: $misses pins of the changed nets over slew or capacitance"
}
