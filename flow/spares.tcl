# spare cell clusters for metal-only changes, from SPARE_* in flow/config.mk

# Every cluster holds the whole kit. The clusters stand on a lattice that
# puts every point of the rows, in the spine and in every channel, within
# SPARE_PLAN_REACH of a cluster's planned spot. The rest of SPARE_REACH is
# left for the members' spread after legalization, and the check after it
# holds every point of the rows to SPARE_REACH from each member of a cluster.
# Any cell that is ever placed then has a whole kit, a spare flop and a spare
# buffer within that reach.
#
# Gate inputs are tied low through the cluster's own tie cell and outputs
# stay open. The gates are dont_touch, so that no repair sizes, buffers or
# removes them. The flops are left free, because the tree builder connects
# their clock pins. They hang on core_clk with the data input and the reset
# tied low, so they hold 0 and are never part of a scan chain (they have no
# scan input).

set spare_lib sky130_fd_sc_hd__
set plan_reach [expr {$::env(SPARE_PLAN_REACH) * $dbu}]

# spine: two columns in a zigzag
# With the columns a in from the spine's sides and a step s between a
# cluster and the next one in the other column, the farthest points are a
# side at the height of the other column's cluster (a + s) and the middle of
# the spine halfway between two clusters (w/2 - a + s/2). Both equal the
# reach for a = (w - reach)/3 and s = reach - a.
set spots {}
set spine_width [expr {$spine_x1 - $spine_x0}]
set inset [expr {max(0.0, ($spine_width - $plan_reach) / 3.0)}]
set height [expr {[$core yMax] - [$core yMin]}]
set steps [expr {int(ceil($height / ($plan_reach - $inset)))}]
for {set index 0} {$index <= $steps} {incr index} {
  set x [expr {$index % 2 ? $spine_x1 - $inset : $spine_x0 + $inset}]
  set y [expr {[$core yMin] + $index * $height / $steps}]
  lappend spots [list spine $x $y]
}

# channels: one line along each half's middle
# A channel of height h leaves reach - h/2 along it, so its clusters stand
# at most 2 reach - h apart.
for {set above 1} {$above <= [llength $channel_bottoms]} {incr above} {
  set y0 [lindex $channel_bottoms [expr {$above - 1}]]
  set y1 [lindex $channel_tops [expr {$above - 1}]]
  set pitch [expr {2 * $plan_reach - ($y1 - $y0)}]
  if {$pitch <= 0} {
    error "spares: channel $above is [expr {($y1 - $y0) / $dbu}] um high, beyond a line of clusters"
  }
  foreach {side x0 x1} [list west [$core xMin] $spine_x0 east $spine_x1 [$core xMax]] {
    set count [expr {int(ceil(double($x1 - $x0) / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}]
      lappend spots [list channel:$above:$side $x [expr {($y0 + $y1) / 2.0}]]
    }
  }
}

# clusters
set core_clock_net [[$block findBTerm core_clk] getNet]
set spare_count 0
set spare_area 0.0
set spare_spots {}
set spare_members [dict create]
set cluster 0
foreach spot $spots {
  lassign $spot where x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set name [format spare_c%02d $cluster]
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

  dict set spare_members $name $members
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
  puts [format "spares: %s in %-16s at %.1f %.1f" $name $where [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr cluster
}
puts [format "spares: %d cells in %d clusters, %.1f um2" $spare_count $cluster $spare_area]

# After legalization every point of the rows must lie within SPARE_REACH of
# every member of some cluster. A point takes the cluster whose farthest
# member is nearest, found from the members' four corner sums. Clusters
# planned farther off in height than twice the reach are passed over.
proc check_spare_reach {} {
  global spare_spots spare_members block dbu
  set reach [expr {$::env(SPARE_REACH) * $dbu}]
  set corners {}
  foreach spot $spare_spots {
    lassign $spot name
    set sums {}
    foreach inst [dict get $spare_members $name] {
      lassign [inst_centre $inst] x y
      lappend sums [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]]
    }
    lappend corners [list $name {*}[lmap index {0 1 2 3} {tcl::mathfunc::min {*}[lmap sum $sums {lindex $sum $index}]}] \
      [lindex $spot 2]]
  }

  set step [expr {5 * $dbu}]
  set worst 0
  set worst_at {}
  set points 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    foreach corner $corners {
      if {abs([lindex $corner 5] - $y) < 2 * $reach} {
        lappend near $corner
      }
    }
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      set best {}
      foreach corner $near {
        lassign $corner name plus_plus plus_minus minus_plus minus_minus
        set distance [expr {max($x + $y - $plus_plus, $x - $y - $plus_minus, -$x + $y - $minus_plus, -$x - $y - $minus_minus)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_at [list $x $y]
      }
      incr points
    }
  }
  puts [format "spares: %d points of the rows, every one within %.1f um of a whole cluster (farthest at %.1f %.1f, limit %s)" \
    $points [expr {$worst / double($dbu)}] {*}[lmap value $worst_at {expr {$value / double($dbu)}}] $::env(SPARE_REACH)]
  if {$worst > $reach} {
    error "spares: a point of the rows lies [format %.1f [expr {$worst / double($dbu)}]] um from the nearest whole cluster"
  }
}

# The spares keep their legalized places from here on. Left PLACED, the
# legalizer of the tree stage pushed 1,199 of the 1,326 aside, one flop by
# 123 um, and a cell at 185 um from a whole kit.
proc hold_spares {} {
  global spare_members
  dict for {name members} $spare_members {
    foreach inst $members {
      $inst setPlacementStatus FIRM
    }
  }
}
