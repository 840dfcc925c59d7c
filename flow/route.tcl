# global route, antenna repair and detailed route on met1 to met4

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# An SRAM input without a gate area is no gate to the antenna check, which
# then passes nets that sign-off fails. The clock tree stage sets them.
set bare_pins {}
foreach mterm [[[ord::get_db] findMaster $::env(SRAM_NAME)] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
    lappend bare_pins [$mterm getName]
  }
}
if {[llength $bare_pins]} {
  error "[llength $bare_pins] SRAM inputs have no antenna gate area, first [lrange $bare_pins 0 4]"
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment {*}[split $adjustment :]
}
source $::env(FLOW_DIR_SCRIPTS)/areas.tcl
adjust_crowded_areas
source $::env(FLOW_DIR_SCRIPTS)/net_lengths.tcl
set_placement_padding -masters $::env(TIE_PADDING_CELLS) -left 1 -right 1

# Global route stops where an edge has no track left. It may go past the
# reserve on edges that still have free tracks.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $stage_dir/congestion.rpt -guide_file $stage_dir/$::env(DESIGN_NAME).guide

# repair on global-route wires
estimate_parasitics -global_routing
puts "timing global route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
# scan_en is freed for design repair, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) {*}$max_wire
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
# Timing repair makes long nets of its own, which the wire limit holds too.
if {[llength $max_wire]} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) {*}$max_wire
}
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# antennas
# Diodes only: repeaters that antenna repair may put on long nets come after
# design repair, and one left 2.8 ns of slew on an SRAM output in the final
# revision.
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
detailed_placement
global_connect
check_placement -verbose
check_antennas -report_file $stage_dir/antenna_global.rpt

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]

save_stage

# checks that stop the flow
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt -verbose 0
set marker_count [llength [regexp -all -inline -line {^violation type} [read [open $stage_dir/drc_check.rpt]]]]
puts "route: $marker_count DRC markers, $antenna_count antenna violations"
if {$marker_count > 0 || $antenna_count > 0} {
  error "routing leaves $marker_count DRC markers and $antenna_count antenna violations"
}
