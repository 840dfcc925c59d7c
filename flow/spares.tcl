# spare cell clusters for metal-only changes, from SPARE_* in flow/config.mk

# Every cluster holds the whole kit. The clusters stand on a lattice that
# puts every point of the rows, in the spine and in every channel, within
# SPARE_PLAN_REACH of a cluster's planned spot. The rest of SPARE_REACH is
# left for the members' spread after legalization, and the check after it
# holds every point of the rows to SPARE_REACH from each member of a cluster.
# Any cell that is ever placed then has a whole kit, a spare flop and a spare
# buffer within that reach.
#
# Repeater groups in the spine and buffer groups at the register file add
# buffers where the kit lattice leaves too few for gates of unit size.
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
# A kit cluster holds SPARE_CELLS. A repeater or register-file group holds
# buffers alone, and the kit and reach checks pass it by.
set core_clock_net [[$block findBTerm core_clk] getNet]
set spare_count 0
set spare_area 0.0
set spare_spots {}
set spare_members [dict create]
set spare_groups [dict create]
set spare_buffer_spots {}
set cluster 0

proc make_spare_cluster {x y cells} {
  global spare_lib db block core_clock_net spare_count spare_area spare_buffer_spots cluster dbu
  set name [format spare_c%02d $cluster]
  incr cluster

  # cells and tie net, through the timer's netlist commands
  make_instance ${name}_tie [get_lib_cells */${spare_lib}conb_1]
  make_net ${name}_low
  connect_pin ${name}_low ${name}_tie/LO
  set members [list [$block findInst ${name}_tie]]

  foreach entry $cells {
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
      if {$kind in $::env(SPARE_REGFILE_KINDS)} {
        lappend spare_buffer_spots [list $x $y]
      }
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
  return [list $name $members]
}

foreach spot $spots {
  lassign $spot where x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  lassign [make_spare_cluster $x $y $::env(SPARE_CELLS)] name members
  lappend spare_spots [list $name $x $y]
  dict set spare_members $name $members
  puts [format "spares: %s in %-16s at %.1f %.1f" $name $where [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set kit_count $spare_count
set kit_area $spare_area
puts [format "spares: %d cells in %d kit clusters, %.1f um2" $spare_count $cluster $spare_area]

# spine repeaters
# A unit-size gate drives only a short branch within the slew limit, so
# every point of the spine gets a repeater within SPARE_REPEATER_REACH. The
# lattice takes n columns e in from the spine's sides and c = r + e apart,
# each with spots 2h apart and every other column shifted by h. Its farthest
# points are a side between two spots (e + h) and the middle between two
# columns ((c + h) / 2), both the planned reach r for h = r - e. The column
# count that needs the fewest spots is taken.
set repeater_reach [expr {$::env(SPARE_REPEATER_PLAN_REACH) * $dbu}]
set best {}
for {set columns 2} {$columns <= 12} {incr columns} {
  set inset [expr {($spine_width - ($columns - 1) * $repeater_reach) / double($columns + 1)}]
  if {$inset < 0} {
    break
  }
  if {$inset >= $repeater_reach} {
    continue
  }
  set steps [expr {int(ceil($height / (2.0 * ($repeater_reach - $inset))))}]
  set count [expr {$columns * $steps + ($columns + 1) / 2}]
  if {$best eq "" || $count < [lindex $best 0]} {
    set best [list $count $columns $inset $steps]
  }
}
if {$best eq ""} {
  error "spares: the spine is too narrow for two repeater columns"
}
lassign $best count columns inset steps
set pitch [expr {$height / double($steps)}]
set first_repeater $cluster
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {round($spine_x0 + $inset + $column * ($repeater_reach + $inset))}]
  set shift [expr {$column % 2 ? 0.5 : 0.0}]
  for {set index 0} {$index + $shift <= $steps} {incr index} {
    set y [expr {round([$core yMin] + ($index + $shift) * $pitch)}]
    lassign [make_spare_cluster $x $y $::env(SPARE_REPEATER_CELLS)] name members
    dict set spare_groups $name $members
  }
}
puts [format "spares: %d repeater groups in %d spine columns, %.1f um in from the sides, %.1f um apart in a column" \
  [expr {$cluster - $first_repeater}] $columns [expr {$inset / $dbu}] [expr {$pitch / $dbu}]]

# register-file buffers
# Every register of the register file needs SPARE_REGFILE_BUFFERS spare
# buffers within SPARE_REGFILE_REACH. While one is short, a group of buffers
# goes onto the register where it serves the most of what the short ones
# lack. The count is planned as much closer as the kit lattice is, for the
# spread after legalization.
set regfile_reach [expr {($::env(SPARE_REGFILE_REACH) - $::env(SPARE_REACH) + $::env(SPARE_PLAN_REACH)) * $dbu}]
set regfile_wanted $::env(SPARE_REGFILE_BUFFERS)
set regfile_registers {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_REGFILE).* [$inst getName]]
      && [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
    lappend regfile_registers $inst
  }
}
if {![llength $regfile_registers]} {
  error "spares: no register of $::env(SPARE_REGFILE) found"
}
set group_size 0
foreach entry $::env(SPARE_REGFILE_CELLS) {
  lassign [split $entry :] kind count
  if {$kind in $::env(SPARE_REGFILE_KINDS)} {
    incr group_size $count
  }
}
if {!$group_size} {
  error "spares: SPARE_REGFILE_CELLS holds none of SPARE_REGFILE_KINDS"
}

set regfile_points [lmap inst $regfile_registers {inst_centre $inst}]
set regfile_counts {}
foreach point $regfile_points {
  lassign $point x y
  set count 0
  foreach spot $spare_buffer_spots {
    if {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) <= $regfile_reach} {
      incr count
    }
  }
  lappend regfile_counts $count
}
set first_group $cluster
while {[tcl::mathfunc::min {*}$regfile_counts] < $regfile_wanted} {
  set short {}
  foreach point $regfile_points count $regfile_counts {
    if {$count < $regfile_wanted} {
      lappend short [list {*}$point [expr {min($group_size, $regfile_wanted - $count)}]]
    }
  }
  set best {}
  foreach point $regfile_points {
    lassign $point x y
    set gain 0
    foreach entry $short {
      lassign $entry short_x short_y lack
      if {abs($short_x - $x) + abs($short_y - $y) <= $regfile_reach} {
        incr gain $lack
      }
    }
    if {$best eq "" || $gain > [lindex $best 0]} {
      set best [list $gain $x $y]
    }
  }
  lassign $best gain x y
  lassign [make_spare_cluster $x $y $::env(SPARE_REGFILE_CELLS)] name members
  dict set spare_groups $name $members
  set regfile_counts [lmap point $regfile_points count $regfile_counts {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $regfile_reach ? $count + $group_size : $count}
  }]
  puts [format "spares: %s for %s at %.1f %.1f" $name $::env(SPARE_REGFILE) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts [format "spares: %d register-file groups for %d registers of %s" [expr {$cluster - $first_group}] \
  [llength $regfile_registers] $::env(SPARE_REGFILE)]
puts [format "spares: %d cells, %.1f um2 in all; repeaters and register-file groups %d cells, %.1f um2" \
  $spare_count $spare_area [expr {$spare_count - $kit_count}] [expr {$spare_area - $kit_area}]]

# every spare, for the padding of legalization
set spare_instances {}
foreach members [concat [dict values $spare_members] [dict values $spare_groups]] {
  lappend spare_instances {*}[lmap inst $members {$inst getName}]
}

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

# After legalization every point of the spine must lie within
# SPARE_REPEATER_REACH of a spare repeater, and every register of the
# register file must have SPARE_REGFILE_BUFFERS spare buffers within
# SPARE_REGFILE_REACH.
proc check_spare_groups {} {
  global spare_members spare_groups block dbu spine_x0 spine_x1 regfile_registers
  set repeaters {}
  set buffers {}
  foreach members [concat [dict values $spare_members] [dict values $spare_groups]] {
    foreach inst $members {
      set kind [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      if {$kind eq $::env(SPARE_REPEATER)} {
        lappend repeaters [inst_centre $inst]
      }
      if {$kind in $::env(SPARE_REGFILE_KINDS)} {
        lappend buffers [inst_centre $inst]
      }
    }
  }

  # spine points, 5 um apart along each row
  set reach [expr {$::env(SPARE_REPEATER_REACH) * $dbu}]
  set step [expr {5 * $dbu}]
  set worst 0
  set points 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    foreach repeater $repeaters {
      if {abs([lindex $repeater 1] - $y) <= $reach + $step} {
        lappend near $repeater
      }
    }
    for {set x [expr {max([$box xMin], $spine_x0) + $step / 2}]} {$x < min([$box xMax], $spine_x1)} {incr x $step} {
      set best {}
      foreach repeater $near {
        set distance [expr {abs([lindex $repeater 0] - $x) + abs([lindex $repeater 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best eq "" || $best > $worst} {
        set worst [expr {$best eq "" ? 1e9 : $best}]
      }
      incr points
    }
  }
  puts [format "spares: %d points of the spine, every one within %.1f um of a spare %s (limit %s)" \
    $points [expr {$worst / double($dbu)}] $::env(SPARE_REPEATER) $::env(SPARE_REPEATER_REACH)]
  if {$worst > $reach} {
    error "spares: a point of the spine lies [format %.1f [expr {$worst / double($dbu)}]] um from the nearest spare repeater"
  }

  # register file
  set reach [expr {$::env(SPARE_REGFILE_REACH) * $dbu}]
  set fewest {}
  foreach inst $regfile_registers {
    lassign [inst_centre $inst] x y
    set count 0
    foreach buffer $buffers {
      if {abs([lindex $buffer 0] - $x) + abs([lindex $buffer 1] - $y) <= $reach} {
        incr count
      }
    }
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
    }
  }
  puts [format "spares: every one of %d registers of %s has %d spare buffers or more within %s um (at least %s)" \
    [llength $regfile_registers] $::env(SPARE_REGFILE) $fewest $::env(SPARE_REGFILE_REACH) $::env(SPARE_REGFILE_BUFFERS)]
  if {$fewest < $::env(SPARE_REGFILE_BUFFERS)} {
    error "spares: a register of $::env(SPARE_REGFILE) has only $fewest spare buffers within $::env(SPARE_REGFILE_REACH) um"
  }
}

# The spares keep their legalized places from here on. Left PLACED, the
# legalizer of the tree stage pushed 1,199 of the 1,326 aside, one flop by
# 123 um, and a cell at 185 um from a whole kit.
proc hold_spares {} {
  global spare_members spare_groups
  foreach members [concat [dict values $spare_members] [dict values $spare_groups]] {
    foreach inst $members {
      $inst setPlacementStatus FIRM
    }
  }
}
