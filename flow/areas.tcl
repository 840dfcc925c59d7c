# placement areas named as in DENSITY_LIMITS, as boxes in database units

# AREA is spine:ROW or spine:ROW-ROW, or channel:ABOVE:SIDE:FROM:TO for a
# horizontal channel, named by the macro row above it (1 to 5, 6 for the north
# edge channel), on the west or east side of the spine, from FROM to TO um
# away from it, or edge:SIDE:ROW or edge:SIDE:ROW-ROW for the west or east
# edge channel beside macro rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macro rows and the spine
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set row_bottoms [lsort -unique -integer [lmap box $macro_boxes {$box yMin}]]
set row_tops [lsort -unique -integer [lmap box $macro_boxes {$box yMax}]]
set spine_x0 [lindex [lsort -unique -integer [lmap box $macro_boxes {$box xMax}]] 0]
set spine_x1 [lindex [lsort -unique -integer [lmap box $macro_boxes {$box xMin}]] 1]
set west_edge_x [lindex [lsort -unique -integer [lmap box $macro_boxes {$box xMin}]] 0]
set east_edge_x [lindex [lsort -unique -integer [lmap box $macro_boxes {$box xMax}]] 1]
set channel_bottoms [concat [$core yMin] $row_tops]
set channel_tops [concat $row_bottoms [$core yMax]]

proc area_box {area} {
  global spine_x0 spine_x1 west_edge_x east_edge_x row_bottoms row_tops channel_bottoms channel_tops core dbu
  set fields [split $area :]
  switch [lindex $fields 0] {
    spine {
      lassign [split [lindex $fields 1] -] first last
      if {$last eq ""} {
        set last $first
      }
      return [list $spine_x0 [lindex $row_bottoms [expr {$first - 1}]] \
        $spine_x1 [lindex $row_tops [expr {$last - 1}]]]
    }
    edge {
      lassign [lrange $fields 1 2] side rows
      lassign [split $rows -] first last
      if {$last eq ""} {
        set last $first
      }
      set y0 [lindex $row_bottoms [expr {$first - 1}]]
      set y1 [lindex $row_tops [expr {$last - 1}]]
      if {$side eq "west"} {
        return [list [$core xMin] $y0 $west_edge_x $y1]
      }
      return [list $east_edge_x $y0 [$core xMax] $y1]
    }
    channel {
      lassign [lrange $fields 1 end] above side from to
      set y0 [lindex $channel_bottoms [expr {$above - 1}]]
      set y1 [lindex $channel_tops [expr {$above - 1}]]
      set from [expr {round($from * $dbu)}]
      set to [expr {round($to * $dbu)}]
      if {$side eq "west"} {
        return [list [expr {max([$core xMin], $spine_x0 - $to)}] $y0 [expr {$spine_x0 - $from}] $y1]
      }
      return [list [expr {$spine_x1 + $from}] $y0 [expr {min([$core xMax], $spine_x1 + $to)}] $y1]
    }
  }
  error "unknown placement area $area"
}

# Extra global-route reserve in crowded places, from GRT_REGION_ADJUST as
# AREA=FRACTION. Each routing layer there keeps the larger of its own
# adjustment and FRACTION.
proc adjust_crowded_areas {} {
  global dbu
  set layer_adjustment [dict create]
  foreach adjustment $::env(GRT_ADJUST) {
    dict set layer_adjustment {*}[split $adjustment :]
  }
  foreach entry $::env(GRT_REGION_ADJUST) {
    lassign [split $entry =] area fraction
    set box [lmap value [area_box $area] {expr {$value / double($dbu)}}]
    dict for {layer adjustment} $layer_adjustment {
      set_global_routing_region_adjustment $box -layer $layer -adjustment [expr {max($adjustment, $fraction)}]
    }
    puts [format "global route: %s reserves at least %s of each layer" $area $fraction]
  }
}
