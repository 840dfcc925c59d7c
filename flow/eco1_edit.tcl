# ECO 1: the patch's connections on the released routed layout
#
# Reads the start DEF and the connections that scripts/eco_patch.py plans, moves the planned
# pins onto their nets and drops the wiring of every net whose pins changed.
# Nothing is placed, sized or added but nets.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_ANTENNA_LEF)
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set connections {}
foreach line [split [read [open $::env(ECO_CONNECTIONS)]] \n] {
  if {[llength $line] == 4} {
    lappend connections $line
  }
}
set out_dir [file dirname $::env(ECO_EDIT_DEF)]

# connections
set changed [dict create]
foreach change $connections {
  lassign $change inst_name pin_name net_name from
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$from ne "-" && [$old getName] ne $from} {
      error "eco1: $inst_name/$pin_name is on [$old getName], not $from"
    }
    dict set changed [$old getName] 1
    $old setDoNotTouch 0
  }

  # A spare is dont_touch, which forbids new connections until it is lifted.
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set changed [$net getName] 1
  puts "eco1: $inst_name/$pin_name -> [$net getName]"
}

# Every net whose pins changed is routed again, and only those.
set names {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[string match *_low $name]} {
    $net setDoNotTouch 1
  }
  lappend names $name
}
puts "eco1: [llength $names] nets to route: $names"
set handle [open $out_dir/changed_nets.txt w]
puts $handle [join $names \n]
close $handle

write_def $::env(ECO_EDIT_DEF)
