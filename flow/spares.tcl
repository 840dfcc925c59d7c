# spare cell clusters for metal-only changes, from SPARE_* in flow/config.mk

# Each cluster goes to the emptiest bin of its area after global placement,
# and detailed placement legalizes it around that point. Gate inputs are tied
# low through the cluster's own tie cell and outputs stay open. The gates are
# dont_touch, so that no repair sizes, buffers or removes them. The flops are
# left free, because the tree builder connects their clock pins, and they
# hang on core_clk with the data input and the reset tied low, so they hold 0
# and are never part of a scan chain (they have no scan input).

set spare_bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set spare_lib sky130_fd_sc_hd__

# cell area in each bin of the core
set bin_columns [expr {([$core xMax] - [$core xMin] + $spare_bin - 1) / $spare_bin}]
set bin_rows [expr {([$core yMax] - [$core yMin] + $spare_bin - 1) / $spare_bin}]
array set bin_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $spare_bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $spare_bin}]
  set key $column,$row
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0
  }
  set bin_area($key) [expr {$bin_area($key) + double([$box getDX]) * [$box getDY]}]
}

# The bin nearest the area's centre among those wholly inside it that are at
# most 10% fuller than the emptiest one. Taken by fill alone, the clusters
# went to the far ends of the areas, 550 um from the middle of the spine.
proc spare_spot {x0 y0 x1 y1} {
  global core spare_bin bin_area
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set first_column [expr {($x0 - [$core xMin] + $spare_bin - 1) / $spare_bin}]
  set last_column [expr {($x1 - [$core xMin]) / $spare_bin - 1}]
  set first_row [expr {($y0 - [$core yMin] + $spare_bin - 1) / $spare_bin}]
  set last_row [expr {($y1 - [$core yMin]) / $spare_bin - 1}]
  set bins {}
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set area [expr {[info exists bin_area($column,$row)] ? $bin_area($column,$row) : 0}]
      set x [expr {[$core xMin] + ($column + 0.5) * $spare_bin}]
      set y [expr {[$core yMin] + ($row + 0.5) * $spare_bin}]
      lappend bins [list $area [expr {abs($x - $centre_x) + abs($y - $centre_y)}] [expr {round($x)}] [expr {round($y)}]]
    }
  }
  if {![llength $bins]} {
    error "spares: no whole bin in the area $x0 $y0 $x1 $y1"
  }
  set least [lindex [lsort -real -index 0 $bins] 0 0]
  set room [expr {$least + 0.1 * $spare_bin * $spare_bin}]
  set best {}
  foreach bin $bins {
    if {[lindex $bin 0] <= $room && ($best eq "" || [lindex $bin 1] < [lindex $best 1])} {
      set best $bin
    }
  }
  return $best
}

# clusters
set core_clock_net [[$block findBTerm core_clk] getNet]
set spare_count 0
set spare_area 0.0
set spare_spots {}
set cluster 0
foreach spare_area_name $::env(SPARE_AREAS) {
  set name [format spare_c%02d $cluster]
  lassign [area_box $spare_area_name] x0 y0 x1 y1
  lassign [spare_spot $x0 $y0 $x1 $y1] filled - x y
  lappend spare_spots [list $name $x $y]

  # cells and tie net, through the timer's netlist commands
  make_instance ${name}_tie [get_lib_cells */${spare_lib}conb_1]
  make_net ${name}_low
  connect_pin ${name}_low ${name}_tie/LO
  set members [list [$block findInst ${name}_tie]]

  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind count
    set master [$db findMaster $spare_lib$kind]
    if {$master eq "NULL"} {
      error "spares: no cell $spare_lib$kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst_name ${name}_${kind}_$index
      make_instance $inst_name [get_lib_cells */$spare_lib$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          connect_pin [$core_clock_net getName] $inst_name/CLK
        } else {
          connect_pin ${name}_low $inst_name/[$mterm getName]
        }
      }
      lappend members [$block findInst $inst_name]
    }
  }

  set low_net [$block findNet ${name}_low]
  $low_net setDoNotTouch 1
  foreach inst $members {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "spares: %s in %-18s at %.1f %.1f, bin %.0f%% full" $name $spare_area_name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {100.0 * $filled / $spare_bin / $spare_bin}]]
  incr cluster
}
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count $cluster $spare_area]

# Manhattan distance from a point to the nearest placed cluster, in um
proc spare_distance {x y} {
  global spare_spots block dbu
  set best {}
  foreach spot $spare_spots {
    set tie [$block findInst "[lindex $spot 0]_tie"]
    lassign [inst_centre $tie] spot_x spot_y
    set distance [expr {(abs($x - $spot_x) + abs($y - $spot_y)) / double($dbu)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Every register group's farthest member and every point of every channel
# must lie within SPARE_REACH of a cluster. The spine's stretches are
# reported too. The one beside row 2 is the most crowded place of the die and
# holds no cluster, so it is not held to the limit.
proc check_spare_reach {register_groups} {
  global dbu channel_bottoms row_bottoms core
  set reach $::env(SPARE_REACH)
  set worst 0
  dict for {group_name group} $register_groups {
    set far 0
    foreach inst [lindex $group 1] {
      set far [expr {max($far, [spare_distance {*}[inst_centre $inst]])}]
    }
    puts [format "spares: register group %-14s within %.0f um" $group_name $far]
    set worst [expr {max($worst, $far)}]
  }
  set areas {}
  for {set above 1} {$above <= [llength $channel_bottoms]} {incr above} {
    lappend areas channel:$above:west:0:100000 channel:$above:east:0:100000
  }
  for {set row 1} {$row <= [llength $row_bottoms]} {incr row} {
    lappend areas spine:$row
  }
  set step [expr {20 * $dbu}]
  foreach area $areas {
    lassign [area_box $area] x0 y0 x1 y1
    set far 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        set far [expr {max($far, [spare_distance $x $y])}]
      }
    }
    puts [format "spares: %-22s within %.0f um" $area $far]
    if {[string match channel:* $area]} {
      set worst [expr {max($worst, $far)}]
    }
  }
  puts [format "spares: every register group and channel within %.0f um of a cluster (at most %s)" $worst $reach]
  if {$worst > $reach} {
    error "spares: a point lies [format %.0f $worst] um from the nearest cluster, more than $reach"
  }
}
