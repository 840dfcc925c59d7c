# clock zones and register bands between the macro rows

# A band runs from the middle of one macro row to the middle of the next (the
# core's edge for the outer two), so it holds one horizontal channel and the
# spine beside it. A net whose pins all lie in one band can't have pins both
# below and above a macro row. Bands are named by the rows on either side of
# their channel, as in scripts/crossings.py (01 for the south edge channel,
# 56 for the north one), and each is split into a west and an east zone at the
# spine's centre line.

set zone_block [ord::get_db_block]
set zone_dbu [$zone_block getDbUnitsPerMicron]
set zone_core [$zone_block getCoreArea]

set zone_macros {}
foreach inst [$zone_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend zone_macros $inst
  }
}
set macro_bottoms [lsort -unique -integer [lmap inst $zone_macros {[$inst getBBox] yMin}]]
set macro_tops [lsort -unique -integer [lmap inst $zone_macros {[$inst getBBox] yMax}]]
set spine_x0 [lindex [lsort -unique -integer [lmap inst $zone_macros {[$inst getBBox] xMax}]] 0]
set spine_x1 [lindex [lsort -unique -integer [lmap inst $zone_macros {[$inst getBBox] xMin}]] end]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]

set band_names {01 12 23 34 45 56}
set band_edges [list [$zone_core yMin]]
foreach bottom $macro_bottoms top $macro_tops {
  lappend band_edges [expr {($bottom + $top) / 2}]
}
lappend band_edges [$zone_core yMax]
set channel_bottoms [concat [$zone_core yMin] $macro_tops]
set channel_tops [concat $macro_bottoms [$zone_core yMax]]

# all in database units
proc band_of {y} {
  set index 0
  foreach edge [lrange $::band_edges 1 end-1] {
    if {$y < $edge} {
      break
    }
    incr index
  }
  return [lindex $::band_names $index]
}

proc side_of {x} {
  return [expr {$x < $::spine_centre ? "west" : "east"}]
}

proc zone_of {x y} {
  return "[band_of $y]_[side_of $x]"
}

proc band_index {band} {
  return [lsearch -exact $::band_names $band]
}

# channel of a band as {y0 y1}
proc band_channel {band} {
  set index [band_index $band]
  return [list [lindex $::channel_bottoms $index] [lindex $::channel_tops $index]]
}

# centre of an instance, and the place of an instance pin
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [inst_centre $inst]
}

# macro rows that a set of y values spans from below to above
proc rows_spanned {ys} {
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set rows {}
  foreach bottom $::macro_bottoms top $::macro_tops row {1 2 3 4 5} {
    if {$low < $bottom && $high > $top} {
      lappend rows $row
    }
  }
  return $rows
}

# clock nets with pins on both sides of a macro row, the trunk apart
proc check_clock_crossings {} {
  set nets {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![string match clock_trunk* [$net getName]]} {
      dict set nets $net 1
    }
  }
  set crossing {}
  foreach net [dict keys $nets] {
    set ys {}
    foreach iterm [$net getITerms] {
      lappend ys [lindex [iterm_place $iterm] 1]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ys [$box yMin]
    }
    if {[llength $ys] > 1 && [llength [rows_spanned $ys]]} {
      lappend crossing "[$net getName] (rows [rows_spanned $ys])"
    }
  }
  foreach net $crossing {
    puts "clock net across a macro row: $net"
  }
  return [llength $crossing]
}
