# planned clock trees: trunk in the spine, one tap a zone, trees below the taps

# core_clk enters at the south edge. A root buffer beside the pin drives the
# trunk up the spine to two branch buffers halfway between the outer taps.
# One drives the taps of the three southern bands and the other those of the
# northern ones, one tap for each half of a band (see flow/zones.tcl). Every register, clock gate and SRAM clock pin hangs on the
# tap of its own zone, and a clock gate whose registers lie in several zones is
# copied into each of them, so that apart from the trunk no clock net has pins
# on both sides of a macro row. The tree builder builds the trees behind the
# gates first and then the tap trees, so that each tap tree is balanced
# against the gated trees below it.

source $::env(FLOW_DIR_SCRIPTS)/zones.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc is_clock_gate {inst} {
  return [string match {*__sdlclkp_*} [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_place $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# sinks of core_clk at its pin
set root_net [[$block findBTerm core_clk] getNet]
set root_loads [loads_of $root_net]

# clock gates, copied per zone
# The copy keeps the gate's enable and test enable, and takes the registers
# of one zone. The gate of the zone with most registers stays.
set gated_nets {}
foreach iterm $root_loads {
  set gate [$iterm getInst]
  if {![is_clock_gate $gate]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_zone [dict create]
  foreach load [loads_of $gated_net] {
    dict lappend by_zone [zone_of {*}[iterm_place $load]] $load
  }
  set zones [lsort -command {apply {{a b} {
    expr {[llength [dict get $::by_zone $b]] - [llength [dict get $::by_zone $a]]}
  }}} [dict keys $by_zone]]
  $gate setLocation {*}[centroid [dict get $by_zone [lindex $zones 0]]]
  lappend gated_nets $gated_net
  foreach zone [lrange $zones 1 end] {
    set loads [dict get $by_zone $zone]
    set copy [new_cell [[$gate getMaster] getName] "[$gate getName]_$zone" {*}[centroid $loads]]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [new_clock_net "[$gated_net getName]_$zone"]
    [$copy findITerm GCLK] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    lappend gated_nets $copy_net
    puts "clock gate [$gate getName]: copy for zone $zone with [llength $loads] registers"
  }
}

# sinks by zone, gate copies included
set zone_sinks [dict create]
foreach iterm [loads_of $root_net] {
  dict lappend zone_sinks [zone_of {*}[iterm_place $iterm]] $iterm
}

# trunk
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set tap_cell $::env(CLOCK_TAP_CELL)
set dbu $zone_dbu
set tap_offset [expr {20 * $dbu}]
set taps [dict create]
foreach zone [dict keys $zone_sinks] {
  lassign [split $zone _] band side
  lassign [band_channel $band] low high
  set x [expr {$side eq "west" ? $spine_centre - $tap_offset : $spine_centre + $tap_offset}]
  dict set taps $zone [new_cell $tap_cell clock_tap_$zone $x [expr {($low + $high) / 2}]]
}

set tap_ys [lmap tap [dict values $taps] {lindex [inst_centre $tap] 1}]
set centre_y [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2}]
set pin_box [[$block findBTerm core_clk] getBBox]
set root [new_cell $trunk_cell clock_trunk_root [$pin_box xMin] [expr {[$zone_core yMin] + 10 * $dbu}]]
set branch_offset [expr {10 * $dbu}]
set south [new_cell $trunk_cell clock_trunk_south [expr {$spine_centre - $branch_offset}] $centre_y]
set north [new_cell $trunk_cell clock_trunk_north [expr {$spine_centre + $branch_offset}] $centre_y]

# wiring: pin, root, branches, taps, sinks
foreach iterm [loads_of $root_net] {
  $iterm disconnect
}
[$root findITerm A] connect $root_net
set net [new_clock_net clock_trunk]
[$root findITerm X] connect $net
[$south findITerm A] connect $net
[$north findITerm A] connect $net
foreach branch {south north} driver [list $south $north] {
  set net [new_clock_net clock_trunk_${branch}_taps]
  [$driver findITerm X] connect $net
  dict for {zone tap} $taps {
    set northern [expr {[band_index [lindex [split $zone _] 0]] >= 3}]
    if {$northern == ($branch eq "north")} {
      [$tap findITerm A] connect $net
    }
  }
}
set tap_nets {}
dict for {zone tap} $taps {
  set net [new_clock_net clock_zone_$zone]
  [$tap findITerm X] connect $net
  foreach iterm [dict get $zone_sinks $zone] {
    $iterm connect $net
  }
  lappend tap_nets $net
  puts "clock tap $zone: [llength [dict get $zone_sinks $zone]] sinks"
}
foreach inst [concat $root $south $north [dict values $taps]] {
  set_dont_touch [sta::db_inst_to_sta $inst]
}

# axi_clk serves the register file at the south edge alone, and its tree is
# built from its pin.
set axi_net [[$block findBTerm axi_clk] getNet]
lappend tap_nets $axi_net
foreach iterm [loads_of $axi_net] {
  if {[is_clock_gate [$iterm getInst]]} {
    lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}

detailed_placement
estimate_parasitics -placement

# trees behind the gates, then the tap trees
# The slew aim, skew bound and the like are options of the layout tool's own
# tree builder, which tools/ adds through CTS_HOOK.
set cts_tool_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
foreach nets [list $gated_nets $tap_nets] report {gated taps} {
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}$cts_tool_options
  report_cts -out_file $stage_dir/cts_$report.rpt
}

# Each tap's registers should see the clock at the same mean time. The trunk
# and the trees below the taps differ in depth, so early zones get delay
# buffers ahead of their tap, up to the latest zone's mean. The number that a
# zone needs comes from the delay of one buffer, measured on the first round,
# and is rounded down, since a zone that overshoots makes all others chase it.
# A sample of each zone's registers gives the mean.
proc zone_means {} {
  set pins [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend pins [zone_of {*}[inst_centre $inst]] $pin
  }
  set means [dict create]
  dict for {zone found} $pins {
    set step [expr {max(1, [llength $found] / 40)}]
    set times {}
    for {set index 0} {$index < [llength $found]} {incr index $step} {
      lappend times [slow_latency [lindex $found $index]]
    }
    dict set means $zone [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc balance_zones {} {
  set tolerance $::env(CTS_BALANCE_TOLERANCE)
  set step 0.2
  set means [zone_means]
  for {set round 1} {$round <= 6} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added [dict create]
    dict for {zone mean} $means {
      set count [expr {int(($latest - $mean) / $step)}]
      if {$mean < $latest - $tolerance && $count > 0 && [dict exists $::taps $zone]} {
        dict set added $zone $count
      }
    }
    dict for {zone mean} $means {
      puts [format "zone balance round %d: %s at %.3f ns" $round $zone $mean]
    }
    puts [format "zone balance round %d: latest %.3f ns, buffer delay %.3f ns, %d zones early" \
      $round $latest $step [dict size $added]]
    if {![dict size $added]} {
      break
    }
    dict for {zone count} $added {
      set tap [get_cells [[dict get $::taps $zone] getName]]
      unset_dont_touch $tap
      for {set index 0} {$index < $count} {incr index} {
        set_dont_touch [insert_buffer -load_pins [get_pins [get_full_name $tap]/A] \
          -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name clock_tap_${zone}_delay -net_name clock_zone_${zone}_delay]
      }
      set_dont_touch $tap
    }
    estimate_parasitics -placement
    set before $means
    set means [zone_means]
    set steps {}
    dict for {zone count} $added {
      lappend steps [expr {([dict get $means $zone] - [dict get $before $zone]) / $count}]
    }
    set step [expr {max(0.05, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
  }
  dict for {zone mean} $means {
    puts [format "zone %s: mean clock arrival %.3f ns, %d delay buffers" $zone $mean \
      [llength [get_cells -quiet clock_tap_${zone}_delay*]]]
  }
}
