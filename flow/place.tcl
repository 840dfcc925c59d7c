# timing-driven global placement, design repair and legalization

source $::env(FLOW_DIR_SCRIPTS)/load.tcl
read_stage pdn
read_constraints $::env(SDC_FUNC)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR_SCRIPTS)/density.tcl

# With PLACE_KEEP_RESIZE at 0, timing-driven placement keeps none of the
# buffers and sizes that its trial repairs make, and the design repair below,
# with its margins, inserts only what the placed wires need.
set keep_resize {}
if {[info exists ::env(PLACE_KEEP_RESIZE)] && $::env(PLACE_KEEP_RESIZE) ne ""} {
  set keep_resize [list -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)]
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$keep_resize

# register groups into their bands
source $::env(FLOW_DIR_SCRIPTS)/register_groups.tcl
set register_groups [derive_register_groups]
write_register_groups $register_groups $stage_dir/register_groups.txt
move_register_groups $register_groups

# Every member is held while the rest is placed again, the ones that were in
# their band already too: left free, one of the final revision's AXI
# registers drifted from band 01 to the spine beside row 3.
set held {}
dict for {name group} $register_groups {
  lappend held {*}[lindex $group 1]
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$keep_resize
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The density limits only steer global placement. They would hold the taps
# under them illegal, so they go before legalization.
foreach blockage $density_blockages {
  odb::dbBlockage_destroy $blockage
}

# spare cells on their lattice
set db [ord::get_db]
source $::env(FLOW_DIR_SCRIPTS)/spares.tcl

estimate_parasitics -placement
repair_design {*}$max_wire
set_placement_padding -masters $::env(TIE_PADDING_CELLS) -left 1 -right 1
detailed_placement
global_connect
check_spare_reach
hold_spares

# checks that stop the flow
check_placement -verbose
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net, first [lrange $floating 0 4]"
}
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $stage_dir/check_setup.rpt
if {[file size $stage_dir/check_setup.rpt] > 0} {
  puts [read [open $stage_dir/check_setup.rpt]]
  error "constraint gaps in $stage_dir/check_setup.rpt"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage
