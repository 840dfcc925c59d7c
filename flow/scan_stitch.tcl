# scan chains stitched by location after global placement

source $::env(FLOW_DIR_SCRIPTS)/load.tcl
read_stage place
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

# The specification calls only the two reset pins asynchronous. A flop whose D
# they reach through buffers is a synchronizer's first stage, and no chain may
# end on one.
set asynchronous_inputs {core_rst_n axi_rst_n}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Walks back from a net through buffers, inverters and clock gates to an
# input port, and returns the port with the number of inversions on the way.
proc source_port {net {through_gates 0}} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return [list $port [expr {$inversions % 2}]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      incr inversions
      set input A
    } elseif {[regexp {__(clk)?buf_|__bufbuf_} $master]} {
      set input A
    } elseif {$through_gates && [regexp {__s?dlclkp_} $master]} {
      set input CLK
    } else {
      return ""
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops and their clock trees
set scan_enable_port scan_en
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend gates $inst
  } else {
    lappend flops $inst
  }
}
puts "scan: [llength $flops] scan flops, [llength $gates] clock gates"

set errors 0
foreach inst [concat $flops $gates] {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [source_port $net] ne [list $scan_enable_port 0]} {
    puts "scan: [$inst getName] SCE is not on $scan_enable_port"
    incr errors
  }
}
if {$errors} {
  error "$errors scan enables are not on $scan_enable_port"
}

set flop_names {}
foreach inst $flops {
  set name [$inst getName]
  lappend flop_names $name
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [source_port $clock_net 1]}]
  if {$root eq "" || [lindex $root 1] != 0} {
    error "scan: $name is not clocked by the rising edge of a clock pin"
  }
  set domain($name) [lindex $root 0]
  set location($name) [center $inst]
  set instance($name) $inst
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    error "scan: $name has no Q net"
  }
  set q_net($name) [$q getNet]
  set first_stage($name) 0
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL" && [lindex [source_port $d_net] 0] in $asynchronous_inputs} {
    set first_stage($name) 1
    puts "scan: synchronizer first stage $name"
  }
}
set domains {}
foreach name $flop_names {
  dict incr domains $domain($name)
}
puts "scan: flops by clock $domains"

# connectivity before stitching
proc connectivity {} {
  set faults 0
  set unloaded {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        puts "scan: unconnected input [$inst getName]/[[$iterm getMTerm] getName]"
        incr faults
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1} {
      puts "scan: net [$net getName] has $drivers drivers and $loads loads"
      incr faults
    } elseif {$loads == 0} {
      lappend unloaded [$net getName]
    }
  }
  return [list $faults $unloaded]
}
set connectivity_before [connectivity]
puts "scan: [llength [lindex $connectivity_before 1]] driven nets without a load before stitching"

# channels between the macros
# The macros block every signal layer, so a link between two channels must go
# round them. Flops are grouped by channel: the spine between the two columns,
# split into a west and an east lane, and the horizontal channels on each side,
# which also take the flops of the edge channels beside them.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set spine_west [expr {[$core xMin] / double($dbu)}]
set spine_east [expr {[$core xMax] / double($dbu)}]
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  if {$east < $core_middle} {
    set spine_west [expr {max($spine_west, $east)}]
  } elseif {$west > $core_middle} {
    set spine_east [expr {min($spine_east, $west)}]
  }
  lappend macro_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set macro_rows [lsort -unique -real -index 0 $macro_rows]
set bands {}
set bottom $core_bottom
foreach row $macro_rows {
  lappend bands [list $bottom [lindex $row 0]]
  set bottom [lindex $row 1]
}
lappend bands [list $bottom $core_top]
set spine_middle [expr {($spine_west + $spine_east) / 2.0}]
puts [format "scan: spine %.1f to %.1f um, %d horizontal channels" $spine_west $spine_east [llength $bands]]

proc band_of {y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach band $::bands {
    lassign $band low high
    set gap [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

proc spine_segment {y} {
  set segment 0
  set index 0
  foreach band $::bands {
    if {$y >= [lindex $band 0]} {
      set segment $index
    }
    incr index
  }
  return $segment
}

# Serpentine over strips of a given height: strips in the order given,
# each strip run in alternate x directions starting with first_direction.
proc strips {names low height up first_direction} {
  set keyed {}
  foreach name $names {
    lassign $::location($name) x y
    set strip [expr {max(0, int(floor(($y - $low) / $height)))}]
    lappend keyed [list $strip $x $name]
  }
  set order {}
  set strip_list [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
  if {!$up} {
    set strip_list [lreverse $strip_list]
  }
  set direction $first_direction
  foreach strip $strip_list {
    set members [lsearch -all -inline -index 0 $keyed $strip]
    set members [lsort -real -index 1 [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set direction [expr {-$direction}]
  }
  return $order
}

# A channel on one side is run out from the spine along its lower half and
# back along its upper half, split at the median so that both halves hold
# flops, and ends next to the spine where it began.
proc channel_order {names side} {
  set keyed [lsort -real -index 1 [lmap name $names {list $name [lindex $::location($name) 1]}]]
  set half [expr {[llength $keyed] / 2}]
  set outward [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
  set inward [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction [list $outward $inward] {
    set members [lmap item $part {list [lindex $item 0] [lindex $::location([lindex $item 0]) 0]}]
    foreach item [lsort -real -index 1 $direction $members] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Shortens an open path by reversing pieces of it, within a window, with both
# neighbours outside the path held fixed.
proc shorten_path {names before after} {
  set count [llength $names]
  if {$count < 3} {
    return $names
  }
  set points {}
  if {$before ne ""} {
    lappend points $before
  } else {
    lappend points $::location([lindex $names 0])
  }
  foreach name $names {
    lappend points $::location($name)
  }
  if {$after ne ""} {
    lappend points $after
  } else {
    lappend points $::location([lindex $names end])
  }
  set window 60
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set a [lindex $points [expr {$i - 1}]]
      set b [lindex $points $i]
      set last [expr {min($count, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        set gain [expr {[distance $a $b] + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
        if {$gain > 0.01} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set names [lreplace $names [expr {$i - 1}] [expr {$j - 1}] \
            {*}[lreverse [lrange $names [expr {$i - 1}] [expr {$j - 1}]]]]
          set b [lindex $points $i]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $names
}

# order of the flops
# The largest clock domain runs up the west lane of the spine, out and back
# along each west channel, and down the east lane with the east channels.
# Each smaller domain comes first as one group, so that it costs one lockup
# latch.
proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc nearest_order {names start} {
  set order {}
  set here $start
  while {[llength $names]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach name $names {
      set gap [distance $here $::location($name)]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set name [lindex $names $best]
    lappend order $name
    set here $::location($name)
    set names [lreplace $names $best $best]
  }
  return $order
}

set domain_names {}
foreach item [lsort -integer -index 1 -decreasing [lmap {key value} $domains {list $key $value}]] {
  lappend domain_names [lindex $item 0]
}
set main_domain [lindex $domain_names 0]

set groups {}
set here [port_location "scan_in\[0\]"]
foreach clock [lreverse [lrange $domain_names 1 end]] {
  set names [lmap name $flop_names {expr {$domain($name) eq $clock ? $name : [continue]}}]
  set names [shorten_path [nearest_order $names $here] $here ""]
  lappend groups $names
  set here $location([lindex $names end])
}

array set region {}
foreach name $flop_names {
  if {$domain($name) ne $main_domain} {
    continue
  }
  lassign $location($name) x y
  if {$x > $spine_west && $x < $spine_east} {
    set lane [expr {$x < $spine_middle ? "west" : "east"}]
    lappend region(spine,$lane,[spine_segment $y]) $name
  } else {
    set side [expr {$x < $spine_middle ? "west" : "east"}]
    lappend region(channel,$side,[band_of $y]) $name
  }
}

# strips of five cell rows in the spine lanes
set spine_strip 13.6
set regions {}
for {set band 0} {$band < [llength $bands]} {incr band} {
  if {[info exists region(channel,west,$band)]} {
    lappend regions [channel_order $region(channel,west,$band) west]
  }
  if {[info exists region(spine,west,$band)]} {
    lappend regions [strips $region(spine,west,$band) $core_bottom $spine_strip 1 -1]
  }
}
for {set band [expr {[llength $bands] - 1}]} {$band >= 0} {incr band -1} {
  if {[info exists region(spine,east,$band)]} {
    lappend regions [strips $region(spine,east,$band) $core_bottom $spine_strip 0 1]
  }
  if {[info exists region(channel,east,$band)]} {
    lappend regions [channel_order $region(channel,east,$band) east]
  }
}

# Each channel is shortened on its own, with its neighbours' ends fixed, so
# that no link is drawn across a macro.
set ordered_regions {}
set count [llength $regions]
for {set index 0} {$index < $count} {incr index} {
  set before [expr {$index == 0 ? $here : $location([lindex $ordered_regions end end])}]
  set after [expr {$index == $count - 1 ? "" : $location([lindex $regions [expr {$index + 1}] 0])}]
  lappend ordered_regions [shorten_path [lindex $regions $index] $before $after]
}
set tour [concat {*}$groups {*}$ordered_regions]
if {[llength $tour] != [llength $flops]} {
  error "scan: ordered [llength $tour] of [llength $flops] flops"
}

# four chains of equal length
set chains {}
set total [llength $tour]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $tour $start [expr {$start + $length - 1}]]
  incr start $length

  # the last flop that is no synchronizer first stage goes to the end
  set last [expr {[llength $members] - 1}]
  set keep $last
  while {$keep > 0 && $first_stage([lindex $members $keep])} {
    incr keep -1
  }
  if {$keep != $last} {
    set moved [lindex $members $keep]
    set members [linsert [lreplace $members $keep $keep] end $moved]
  }
  lappend chains $members
}

# stitching
# Layout repair may have given the old self-loop on SCD buffers of its own.
# Those that drive nothing once the link moves are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc link_length {names from to} {
  set length 0.0
  set here $from
  foreach name $names {
    set length [expr {$length + [distance $here $::location($name)]}]
    set here $::location($name)
  }
  return [expr {$length + [distance $here $to]}]
}

set lockups {}
set port_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set link_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach name $members {
    set inst $instance($name)
    if {$previous ne "" && $domain($previous) ne $domain($name)} {
      set source $instance($previous)
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_[llength $lockups]]
      $latch setOrient [$source getOrient]
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $link_net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block [$latch getName]_q]
      [$latch findITerm Q] connect $latch_net
      lappend lockups $latch
      puts "scan: chain $chain lockup [$latch getName] from $domain($previous) to $domain($name) after $previous"
      set link_net $latch_net
    }
    set scan_data [$inst findITerm SCD]
    set old_link [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $link_net
    remove_unloaded $old_link
    set link_net $q_net($name)
    set previous $name
  }

  # The scan output's old driver held it low. A buffer keeps its place and
  # takes the last flop, and anything else gives way to a new buffer at the pin.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $out_net]
  set old_net ""
  if {$driver ne "" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $link_net
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[llength [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] ? 1 : [continue]}}]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    lassign [port_location "scan_out\[$chain\]"] x y
    $buffer setLocation [expr {int($x * $dbu)}] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $link_net
    [$buffer findITerm X] connect $out_net
  }
  lappend port_buffers $buffer

  # tie nets left without a load
  if {$old_net ne "" && $old_net ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      set tie [net_driver $old_net]
      odb::dbNet_destroy $old_net
      if {$tie ne ""} {
        set used 0
        foreach iterm [[$tie getInst] getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr used
          }
        }
        if {!$used} {
          odb::dbInst_destroy [$tie getInst]
        }
      }
    }
  }

  puts [format "scan: chain %d stitched, %d flops, about %.0f um of links" $chain [llength $members] \
    [link_length $members [port_location "scan_in\[$chain\]"] [port_location "scan_out\[$chain\]"]]]
}

# The flow's steps must neither remove nor resize the hand-placed cells.
foreach inst [concat $lockups $port_buffers] {
  set_dont_touch [get_cells [$inst getName]]
}

# repair of the longer nets, then legal places for the new cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# connectivity after stitching
# Nets with loads but no driver, with several drivers, and unconnected inputs
# fail. A driven net without a load fails only if the stitching made it.
set after [connectivity]
set faults [lindex $after 0]
foreach net [lindex $after 1] {
  if {$net ni [lindex $connectivity_before 1]} {
    puts "scan: net $net is driven but has no load"
    incr faults
  }
}
report_floating_nets -verbose
if {$faults} {
  error "scan: $faults connectivity faults"
}

# chains traced back from each scan output
set seen {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set latches 0
  set crossings 0
  set inversions 0
  set clock ""
  set last ""
  while {[input_port $net] eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan: chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        error "scan: $name is in two chains"
      }
      dict set seen $name $chain
      if {$clock ne "" && $clock ne $domain($name)} {
        incr crossings
      }
      set clock $domain($name)
      if {$last eq ""} {
        set last $name
      }
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$master findMTerm GATE_N] ne "NULL"} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_|__bufbuf_} [$master getName] -> clock_cell kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain $chain passes through [$inst getName] ([$master getName])"
    }
    if {$net eq "NULL"} {
      error "scan: chain $chain has an open link"
    }
  }
  if {[input_port $net] ne "scan_in\[$chain\]"} {
    error "scan: chain $chain starts at [input_port $net]"
  }
  if {$inversions % 2} {
    error "scan: chain $chain inverts its data"
  }
  if {$crossings != $latches} {
    error "scan: chain $chain changes clock $crossings times with $latches lockup latches"
  }
  if {$first_stage($last)} {
    error "scan: chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
  puts "scan: chain $chain length $length, $latches lockup latches"
}
if {[dict size $seen] != [llength $flops]} {
  error "scan: chains hold [dict size $seen] of [llength $flops] scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan: chain lengths $lengths differ by more than one"
}
puts "scan: chain lengths $lengths"

save_stage
