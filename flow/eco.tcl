# last repairs on the routed database, on extracted wires

# The route stage repairs on global-route estimates, and detailed routing
# then leaves a few nets over the slew limit and a few hold checks short at
# the fast corner. Each round reads the routed wires as extracted with
# sign-off's rules (one session a corner, flow/timing_routed.tcl), repairs
# slew and timing on them, and routes the changed nets again. The Makefile
# runs a second round on the first one's wires.

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
set from $::env(ECO_FROM)
read_stage $from

# The SDC picks the register nearest the mean clock arrival for the port
# budgets, so the extracted wires are read before it and again after it.
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::stage_dir/$::from.$corner.spef
  }
}
read_extracted
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_extracted

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -violators -max_slew -max_capacitance > $::stage_dir/drv_$label.rpt
  set count [llength [regexp -all -inline {VIOLATED} [read [open $::stage_dir/drv_$label.rpt]]]]
  puts "eco $label: $count slew and capacitance violations"
}
report_state before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# clock gates that routing made late
# Routed clock wires in the crowded bands run longer than the tree builder's
# estimate, and a gated tree there can reach its registers well after the
# others. A clock gate whose registers' mean arrival at the slow corner is
# more than CLOCK_LATE_LIMIT after the mean of all registers is moved one
# level up its tap tree, onto the net that feeds its present driver, which
# takes one buffer's delay off the group. A trunk net is never used, so no
# clock net comes to cross a macro row.
proc mean_latency {pins} {
  set step [expr {max(1, [llength $pins] / 20)}]
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend times [slow_latency [lindex $pins $index]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set clock_nets_moved {}
set parents_loaded [dict create]
if {[lsearch -exact $corners slow] >= 0} {
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend register_pins $pin
    }
  }
  set all_mean [mean_latency $register_pins]
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set group [get_fanout -from $output -endpoints_only]
    set group [lsearch -all -inline -not -exact [lmap pin $group {
      expr {[get_property $pin is_register_clock] ? $pin : ""}
    }] ""]
    if {![llength $group]} {
      continue
    }
    set late [expr {[mean_latency $group] - $all_mean}]
    if {$late <= $::env(CLOCK_LATE_LIMIT)} {
      continue
    }
    set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "name == CLK"]]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [string match clock_trunk* [$parent getName]]} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend clock_nets_moved $net $parent
    dict set parents_loaded $parent 1
    puts [format "eco: clock gate %s %.3f ns late, moved from %s to %s" [get_full_name $gate] $late \
      [$net getName] [$parent getName]]
  }

  # A moved gate loads its new net, whose other sinks then see the clock
  # later: in the base of release 1.3 four gates moved onto one clkbuf_4 made
  # the registers below it 0.37 ns late, past the port skew limit. The driver
  # of each net that took gates is sized to the tap cell.
  foreach parent [dict keys $parents_loaded] {
    set driver [[$parent getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$master ne $::env(CLOCK_TAP_CELL) && [regexp {__clkbuf_\d+$} $master]} {
      unset_dont_touch [sta::db_inst_to_sta $driver]
      replace_cell [sta::db_inst_to_sta $driver] $::env(CLOCK_TAP_CELL)
      puts "eco: clock buffer [$driver getName] sized from $master to $::env(CLOCK_TAP_CELL) for the gates moved onto [$parent getName]"
    }
  }
}

# repairs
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
global_route -start_incremental
unset_case_analysis [get_ports scan_en]

# A cell that drives a net near the slew limit on its extracted wire is sized
# up in place to the strongest cell of its kind, so that the wire keeps its
# route. Sizing comes first because a buffer left to the repairs is placed on
# the net's straight line, and in the final revision of release 1.1 such pairs
# were routed round row 3 through the spine and made slower nets than before.
set slew_target [expr {$::env(SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set sized 0
set unsized {}
foreach cell [get_cells *] {
  if {![regexp {^(.*)_(\d+)$} [get_property $cell ref_name] -> family size]
      || [[sta::sta_to_db_inst $cell] isDoNotTouch] || [get_property $cell is_sequential]} {
    continue
  }
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {[llength $output] != 1 || [llength $net] != 1 || [sta::is_clock $output]} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  if {$worst <= $slew_target} {
    continue
  }
  set strongest $size
  foreach lib_cell [get_lib_cells -quiet */[file tail $family]_*] {
    if {[regexp {_(\d+)$} [get_name $lib_cell] -> other] && $other > $strongest
        && ![get_property $lib_cell dont_use]} {
      set strongest $other
    }
  }
  if {$strongest > $size} {
    replace_cell $cell ${family}_$strongest
    incr sized
  } else {
    lappend unsized $net
  }
}
puts "eco: $sized cells sized up for slew"

# An SRAM output has no stronger size either. The view allows its data pins
# 27.6 fF, about 150 um of wire, and a repair buffer that timing repair put
# beside the spine left some 200 um on the pin. Such a net is split like the
# nets above, with its buffer a quarter of the way from the pin.
set macro_nets {}
set file [open $::stage_dir/drv_before.rpt]
set section ""
foreach line [split [read $file] \n] {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    set section $kind
  } elseif {$section eq "capacitance" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "output"
        && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macro_nets [get_nets -of_objects $pin]
    }
  }
}
close $file
foreach net $macro_nets {
  lappend unsized $net
}
puts "eco: [llength $macro_nets] SRAM outputs over their capacitance limit"

# A net whose driver has no stronger size is split: the loads farther from the
# driver than the median get a buffer of their own, placed among them, so the
# new wire does not follow the straight line from the driver.
set dbu [$block getDbUnitsPerMicron]
# A round redone because its route did not close splits nothing
# (ECO_SPLITS=0), so that it adds no cell in the crowded places where the
# split nets run.
set split 0
if {[info exists ::env(ECO_SPLITS)] && !$::env(ECO_SPLITS)} {
  set unsized {}
}
foreach net $unsized {
  set driver_pin [get_pins -of_objects $net -filter "direction == output"]
  set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
  lassign [$driver getLocation] driver_x driver_y
  set share 0.5
  if {[[$driver getMaster] isBlock]} {
    set box [[lindex [sta::sta_to_db_pin $driver_pin] 0] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set share 0.25
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]

  # Behind an SRAM output every load goes to the buffer.
  if {$share < 0.5 && [llength $loads] > 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set location [list [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] \
      [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [lmap load $loads {lindex $load 3}] \
      -location $location -buffer_name eco_split -net_name eco_split
    puts "eco: [get_full_name $net] split at [format {%.1f %.1f} {*}$location]"
    incr split
    continue
  }

  # With one or two loads, the farthest one gets a buffer halfway between it
  # and the driver (a quarter of the way behind an SRAM output). Where that falls on a macro, legalization takes it to
  # the nearest row, and the two nets then keep to the channel that it
  # stands in. In release 1.5 such nets had gone round a macro by the far
  # channel, 1.4 mm from the spine to an SRAM's chip select on the east edge.
  if {[llength $far] < 2} {
    set pin [lindex $far end 3]
    set box [[lindex [sta::sta_to_db_pin $pin] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set location [list [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] \
      [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [list $pin] \
      -location $location -buffer_name eco_split -net_name eco_split
    puts "eco: [get_full_name $net] split at [format {%.1f %.1f} {*}$location]"
    incr split
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [lmap load $far {lindex $load 3}] \
    -location $location -buffer_name eco_split -net_name eco_split
  incr split
}
puts "eco: $split nets split for slew"

read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and changed cells move while they are legalized.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# wires of every net whose pins changed or moved
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
}
foreach net $clock_nets_moved {
  dict set nets $net 1
}
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]

# A round whose route ends with markers or antenna violations gets diodes
# where the antennas need them, as the route stage gives them, and further
# calls of the router, which go on from its wires, up to ECO_MORE_ROUTES. In
# the first bases of release 1.6 the route of an ECO round left 2 to 14
# markers at one corner where the spine meets row 4, and 10 to 38 nets over
# the antenna ratio, and one more call halved the markers.
set marker_count [llength [regexp -all -inline -line {^violation type} [read [open $stage_dir/drc.rpt]]]]
for {set call 1} {$call <= $::env(ECO_MORE_ROUTES) && ($marker_count > 0 || $antenna_count > 0)} {incr call} {
  puts "eco: the route left $marker_count markers and $antenna_count antenna violations; diodes and route call $call"
  if {$antenna_count > 0} {
    # A diode is no logic, so a port's net, held as it is against logic
    # that hangs on the port, takes one too: in the base of release 1.6 two
    # frame_bits nets were left over the ratio after the second round.
    set released {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read [open $stage_dir/antenna.rpt]]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend released $net
      }
    }
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
    foreach net $released {
      $net setDoNotTouch 1
    }
    global_connect
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $stage_dir/drc.rpt -verbose 1
  set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
  set marker_count [llength [regexp -all -inline -line {^violation type} [read [open $stage_dir/drc.rpt]]]]
}
save_stage

# checks that stop the flow
check_placement -verbose
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt -verbose 0
set marker_count [llength [regexp -all -inline -line {^violation type} [read [open $stage_dir/drc_check.rpt]]]]
puts "eco: $marker_count DRC markers, $antenna_count antenna violations"
if {$marker_count > 0 || $antenna_count > 0} {
  error "the ECO leaves $marker_count DRC markers and $antenna_count antenna violations"
}
