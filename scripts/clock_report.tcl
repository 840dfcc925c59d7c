# Clock tree latency, skew and slew of one stage in one mode at one corner.
# Stops with an error where a pin of a clock tree is over the SDC's slew limit.

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_stage $::env(TIMING_STAGE)

# slew limits as the SDC sets them
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set clock_path [expr {[lsearch -exact $args -clock_path] >= 0}]
  set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
  lappend ::slew_limits [list $clock_path [lindex $values 0] $args]
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# A -clock_path limit is the tighter one for the tree where the SDC has both.
set clock_limit ""
foreach limit $slew_limits {
  lassign $limit clock_path value
  if {$clock_path || $clock_limit eq ""} {
    set clock_limit $value
  }
}
if {$clock_limit eq ""} {
  error "$::env(TIMING_SDC) sets no max transition"
}

# parasitics
set corner $::env(TIMING_CORNER)
if {$::env(TIMING_STAGE) in {route final}} {
  set rules $::env(RC_RULES_[string toupper $corner])
  extract_parasitics -ext_model_file $rules
  set spef $stage_dir/$::env(TIMING_STAGE).$::env(TIMING_MODE).$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted by $rules"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set run "$::env(TIMING_STAGE) $::env(TIMING_MODE) $corner"
puts "clock report $run, parasitics $parasitics, clock slew limit $clock_limit ns"

# latency at each sink, midway between early and late
# Every clock of both SDCs rises at 0 and falls at half its period.
proc latency {pin edge clock} {
  set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || [string match *INF* $early$late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0 - $edge_time}]
}

proc summary {label values} {
  if {![llength $values]} {
    return [format "  %-10s none" $label]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "  %-10s %5d pins, latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

# pins of a clock's tree, walked from its source through buffers and gates
# down to the register and macro clock pins
proc tree_pins {clock} {
  set pins [get_pins -quiet [get_property $clock sources]]
  set nets {}
  foreach source [concat [get_ports -quiet [get_property $clock sources]] $pins] {
    lappend nets [get_nets -of_objects $source]
  }
  set found [get_ports -quiet [get_property $clock sources]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      lappend found $pin
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} {
          # Antenna load cells that the router hangs on a tree have their
          # outputs open. Their input pins stay in the walk.
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net eq "" || $output_net eq "NULL"} {
            puts "note: clock output [get_full_name $output] drives no net"
            continue
          }
          lappend nets $output_net
        }
      }
    }
  }
  return $found
}

set report [open $stage_dir/$::env(TIMING_STAGE).$::env(TIMING_MODE).$corner.rpt w]
puts $report "clock report $run, parasitics $parasitics"

set tree_pins {}
set gate_cells {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [tree_pins $clock]
  set tree_pins [concat $tree_pins $pins]
  set registers {}
  set macros {}
  set gates {}
  set falling {}
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  foreach pin $pins {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set edge [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
    set time [latency $pin $edge $clock]
    if {$time eq ""} {
      continue
    }
    puts $report [format "%s %-6s %8.3f %s" $name $edge $time [get_full_name $pin]]
    if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
      lappend macros $time
    } elseif {[get_property $lib_cell is_clock_gate]} {
      lappend gates $time
      lappend ::gate_cells [get_cells -of_objects $pin]
    } elseif {[get_property $pin is_register_clock]} {
      lappend registers $time
    }
  }
  set buffers {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {![get_property $lib_cell is_clock_gate] && ![get_property $lib_cell is_macro] \
        && ![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
        dict set buffers [get_full_name $cell] [get_property $lib_cell area]
      }
    }
  }
  puts "$name:"
  puts [format "  buffers    %5d cells, %.0f um2" [dict size $buffers] [tcl::mathop::+ 0 {*}[dict values $buffers]]]
  puts [summary registers $registers]
  puts [summary macros $macros]
  puts [summary gates $gates]
  if {[llength $registers] && [llength $macros]} {
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set offsets [lmap time $macros {expr {$time - $mean}}]
    puts [format "  macro pins from the register mean: %+.3f to %+.3f ns" \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# enables of the gates in front of the SRAM clock pins (each wrapper's
# u_port0_gate and u_port1_gate): the worst setup and hold slack at their
# GATE pins
set enable_pins {}
foreach gate $gate_cells {
  if {[string match {u_*_ram*.u_port?_gate.u_cell*} [get_full_name $gate]]} {
    lappend enable_pins [get_pins -of_objects $gate -filter "name == GATE"]
  }
}
if {![llength $enable_pins]} {
  error "no clock gate in front of an SRAM clock pin"
}
foreach check {max min} label {setup hold} {
  set worst_slack ""
  set worst_gate ""
  foreach pin $enable_pins {
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || [string match *INF* $slack]} {
      continue
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_gate [get_full_name $pin]
    }
  }
  if {$worst_slack eq ""} {
    puts [format "SRAM clock gate enables: %d gates, %s not timed" [llength $enable_pins] $label]
  } else {
    puts [format "SRAM clock gate enables: %d gates, worst %s slack %+.3f ns at %s" \
      [llength $enable_pins] $label $worst_slack $worst_gate]
  }
}

set over {}
set worst 0.0
set worst_pin ""
set worst_sink 0.0
set worst_sink_pin ""
foreach pin $tree_pins {
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew eq "" || [string match *INF* $slew]} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {[get_property $pin is_clock] && $slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin [get_full_name $pin]
    }
    if {$slew > $clock_limit} {
      lappend over [list $slew [get_full_name $pin] $edge]
    }
  }
}
puts [format "clock slew: %d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
  [llength $tree_pins] $worst $worst_pin $clock_limit [llength $over]]
puts [format "clock slew at sinks: worst %.3f ns at %s" $worst_sink $worst_sink_pin]
puts $report [format "clock slew worst %.3f ns at %s" $worst $worst_pin]
foreach item [lsort -real -decreasing -index 0 $over] {
  puts $report [format "over %.3f ns %s %s" {*}$item]
}

# timing of this mode and corner
puts "timing $run:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
close $report

if {[llength $over]} {
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "  over %.3f ns %s %s" {*}$item]
  }
  error "[llength $over] clock pin slews over $clock_limit ns in $run"
}
