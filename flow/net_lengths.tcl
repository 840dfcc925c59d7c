# length limits for long signal nets, from NET_LENGTH_FROM and NET_LENGTH_FACTOR

# Detailed routing laid short nets in the crowded spine and channel mouths as
# millimetres of wire round a macro row (runs/detours.rst), past what any
# driver holds within the slew limit. Every signal net whose least route is
# NET_LENGTH_FROM um or more gets a limit of NET_LENGTH_FACTOR times that
# route plus 50 um, which the routers keep to as far as they can. The least
# route is the half-perimeter of the pins, plus the way to the spine or a side
# strip and back where the pins lie on both sides of a macro row. The limits
# go to the routers through ROUTE_HOOK, since standard OpenROAD has no such
# command.

source $::env(FLOW_DIR_SCRIPTS)/zones.tcl

proc least_route {net} {
  global spine_x0 spine_x1 zone_core
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set length [expr {$x1 - $x0 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength [rows_spanned $ys]] && ($x1 < $spine_x0 || $x0 > $spine_x1)} {
    set to_spine [expr {$x1 < $spine_x0 ? $spine_x0 - $x1 : $x0 - $spine_x1}]
    set to_strip [expr {$x1 < $spine_x0 ? $x0 - [$zone_core xMin] : [$zone_core xMax] - $x1}]
    set length [expr {$length + 2 * min($to_spine, $to_strip)}]
  }
  return $length
}

proc net_length_limits {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set from [expr {$::env(NET_LENGTH_FROM) * $dbu}]
  set limits [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set least [least_route $net]
    if {$least < $from} {
      continue
    }
    # limits rounded up to 25 um, so that nets of one limit go in one call
    set limit [expr {int(ceil(($::env(NET_LENGTH_FACTOR) * $least / $dbu + 50) / 25.0)) * 25}]
    dict lappend limits $limit [$net getName]
    incr count
  }
  puts "net lengths: $count nets of $::env(NET_LENGTH_FROM) um or more get a length limit"
  return $limits
}

if {[info exists ::env(NET_LENGTH_FROM)] && $::env(NET_LENGTH_FROM) ne ""
    && [info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
  limit_net_lengths [net_length_limits]
}
