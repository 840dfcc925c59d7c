# clock buffers on tree nets routed round a macro row, on the routed database

# The tree builder reckons a net by its straight span, but a net whose driver
# and loads stand in channels on either side of a macro row is routed round
# the row through the spine, several times longer, and its edge slows past
# the limit. Each such net gets two buffers in the spine, one at the height of
# the driver and one at the height of the loads, so that no wire of it runs
# round the row in one piece.

# The slew limit binds at the slow corner, which alone is loaded.
set ::env(TIMING_CORNER) slow
source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_stage route
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc extracted {name} {
  extract_parasitics -ext_model_file $::env(RC_RULES_SLOW)
  write_spef $::stage_dir/$name.spef
  read_spef $::stage_dir/$name.spef
}
extracted before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(CLOCK_ECO_SLEW)

# spine from the macro columns
set lefts {}
set rights {}
set macro_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
    set macro_height [expr {max($macro_height, ([$box yMax] - [$box yMin]) / double($dbu))}]
  }
}
set spine_x [expr {([tcl::mathfunc::min {*}[lsort -unique -integer $rights]] \
  + [tcl::mathfunc::max {*}[lsort -unique -integer $lefts]]) / 2.0 / $dbu}]

proc location {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# clock tree nets with loads over the slew aim
set fixes {}
foreach net [get_nets -quiet clknet_*] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set slow_loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && ![string match *INF* $slew] && $slew > $target} {
      lappend slow_loads $pin
    }
  }
  if {[llength $slow_loads]} {
    lappend fixes [list $net $driver $slow_loads]
  }
}
puts "clock eco: [llength $fixes] tree nets with loads over $target ns"

set count 0
set new_cells {}
foreach fix $fixes {
  lassign $fix net driver loads
  lassign [location $driver] driver_x driver_y
  set load_y 0.0
  foreach pin $loads {
    set load_y [expr {$load_y + [lindex [location $pin] 1]}]
  }
  set load_y [expr {$load_y / [llength $loads]}]
  set name [get_full_name $net]
  if {abs($driver_y - $load_y) < $macro_height / 2.0} {
    puts "clock eco: $name has its slow loads in the driver's channel, left as it is"
    continue
  }
  incr count
  set near [insert_buffer -load_pins $loads -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $spine_x $load_y] -buffer_name clock_eco_$count -net_name clock_eco_$count]
  set input [get_pins -of_objects $near -filter "direction == input"]
  set far [insert_buffer -load_pins $input -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $spine_x $driver_y] -buffer_name clock_eco_${count}_up -net_name clock_eco_${count}_up]
  lappend new_cells $near $far
  puts [format "clock eco: %s, %d loads, buffers at x %.1f, y %.1f and %.1f" $name [llength $loads] \
    $spine_x $driver_y $load_y]
}

if {$count} {
  # Only the new cells move: every other cell is locked while they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach cell $new_cells {
    [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
  }
  set_placement_padding -masters $::env(TIE_PADDING_CELLS) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach adjustment $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment {*}[split $adjustment :]
  }
  global_route -start_incremental
  foreach cell $new_cells {
    foreach pin [get_pins -of_objects $cell] {
      set db_net [[sta::sta_to_db_pin $pin] getNet]
      if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$db_net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $stage_dir/drc.rpt -verbose 1
}
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
save_stage

# the slew after the change
extracted after
set over 0
foreach fix $fixes {
  foreach pin [lindex $fix 2] {
    set slew [get_property $pin slew_max_rise]
    puts [format "clock eco: %s now %.3f ns" [get_full_name $pin] $slew]
    if {$slew > $target} {
      incr over
    }
  }
}

# checks that stop the flow
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt -verbose 0
set marker_count [llength [regexp -all -inline -line {^violation type} [read [open $stage_dir/drc_check.rpt]]]]
puts "clock eco: $count nets rebuffered, $over pins still over $target ns, $marker_count DRC markers, $antenna_count antenna violations"
if {$marker_count > 0 || $antenna_count > 0} {
  error "the clock ECO leaves $marker_count DRC markers and $antenna_count antenna violations"
}
