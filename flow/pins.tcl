# pins from the pin order file, centred on their channels

set groups {}
set order_file [open $::env(PIN_ORDER)]
while {[gets $order_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set ports {}
  foreach word [lrange $line 2 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $word
    }
  }
  set key [lrange $line 0 1]
  dict lappend groups $key {*}$ports
}
close $order_file

# every port exactly once
set listed [concat {*}[dict values $groups]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $listed $name]]
  if {$count != 1} {
    error "port $name is in the pin order $count times"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "the pin order lists a port twice"
}

set tech [ord::get_db_tech]
dict for {key ports} $groups {
  lassign $key edge anchor
  switch $edge {
    west - east { set layer $::env(PIN_LAYER_SIDE) }
    south { set layer $::env(PIN_LAYER_SOUTH) }
    default { error "pins may go only west, east or south, not $edge" }
  }
  set pitch [expr {$::env(PIN_PITCH_TRACKS) * [um [[$tech findLayer $layer] getPitch]]}]
  if {$anchor eq "spine"} {
    set centre [expr {($west_x + $macro_width + $east_x) / 2.0}]
  } else {
    set lower [expr {[string index $anchor 0] - 1}]
    set centre [expr {([lindex $row_y $lower] + $macro_height + [lindex $row_y [expr {$lower + 1}]]) / 2.0}]
  }
  set start [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %-5s %-5s %3d pins from %.2f to %.2f um" $edge $anchor \
    [llength $ports] $start [expr {$start + ($index - 1) * $pitch}]]
}
