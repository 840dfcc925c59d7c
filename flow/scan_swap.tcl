# scan flops in place of plain flops

# Chains are stitched by location after global placement. Until then each scan
# flop takes scan_en on SCE and its own Q on SCD, so shift mode only holds state
# and no long tie net is placed or routed.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> function drive]} {
    continue
  }
  set scan_function ""
  foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    if {$function eq $plain} {
      set scan_function $scan
    }
  }
  if {$scan_function eq ""} {
    if {[string match df* $function] || [string match edf* $function]} {
      lappend kept $master_name
    }
    continue
  }

  # nearest drive strength that the library has
  set scan_master ""
  foreach strength [list $drive 1 2 4] {
    set scan_master [$db findMaster sky130_fd_sc_hd__${scan_function}_$strength]
    if {$scan_master ne "NULL"} {
      break
    }
  }
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set q [$scan_inst findITerm Q]
  if {$q eq "NULL"} {
    set q [$scan_inst findITerm Q_N]
  }
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_q]
    $q connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  incr swapped
}
puts "scan: $swapped flops swapped"
if {[llength $kept]} {
  error "flops without a scan twin: [lsort -unique $kept]"
}
