# power grid: met1 rails, met4 straps in the channels, met5 straps over all

source $::env(FLOW_DIR_SCRIPTS)/load.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel edges from the placed macros
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set column_edges [lsort -unique -real -index 0 $column_edges]
if {[llength $column_edges] != 2} {
  error "expected two macro columns, found [llength $column_edges]"
}
lassign [lindex $column_edges 0] west_x0 west_x1
lassign [lindex $column_edges 1] east_x0 east_x1
set channels [list \
  [list $core_x0 $west_x0] \
  [list $west_x1 $east_x0] \
  [list $east_x1 $core_x1]]

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins

# Straps are laid per channel, centred in it, so that the narrow edge channels
# get a pair whatever the channel's width is against the pitch.
# The spine gets a wider pitch than the edge channels, because its vertical
# tracks are the most wanted in the block and each strap with its via stacks
# takes about five of them.
set width $::env(PDN_M4_WIDTH)
foreach channel $channels pitch [list $::env(PDN_M4_PITCH) $::env(PDN_M4_SPINE_PITCH) $::env(PDN_M4_PITCH)] {
  lassign $channel x0 x1
  set span [expr {$x1 - $x0 - 2 * $::env(MACRO_HALO)}]
  set pairs [expr {max(1, int(floor($span / $pitch)))}]
  set used [expr {($pairs - 1) * $pitch + $pitch / 2.0 + $width}]
  if {$used > $span} {
    # A channel narrower than the pitch gets one pair, as far apart as it
    # allows. An edge channel too narrow for a pair holds no rows either.
    set pitch [expr {2.0 * ($span - $width)}]
    if {$pitch / 2.0 < 2.0 * $width} {
      puts [format "pdn: no met4 straps in the %.2f um channel at x %.2f" [expr {$x1 - $x0}] $x0]
      continue
    }
    set used $span
  }
  set offset [expr {$x0 - $core_x0 + ($x1 - $x0 - $used) / 2.0}]
  add_pdn_stripe -grid core_grid -layer met4 -width $width -pitch $pitch \
    -offset $offset -number_of_straps $pairs -extend_to_boundary
  puts [format "pdn: %d met4 pairs from x %.2f" $pairs [expr {$core_x0 + $offset}]]
}
add_pdn_stripe -grid core_grid -layer met5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 2.0}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# supply pins
# The grid is fed only where its straps meet the die edge: met5 at the west and
# east edges and met4 at the south edge. The north edge abuts the receive bank
# and gets no pin. Each pin is as deep as its strap is wide.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      set depth [$wire getWidth]
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      # A met5 strap across the whole die gets a pin at each end.
      set boxes {}
      switch [$layer getName] {
        met5 {
          if {$x0 <= [$die xMin]} {
            lappend boxes [list $x0 $y0 [expr {$x0 + $depth}] $y1]
          }
          if {$x1 >= [$die xMax]} {
            lappend boxes [list [expr {$x1 - $depth}] $y0 $x1 $y1]
          }
        }
        met4 {
          if {$y0 <= [$die yMin]} {
            lappend boxes [list $x0 $y0 $x1 [expr {$y0 + $depth}]]
          }
        }
      }
      foreach box $boxes {
        odb::dbBox_create $bpin $layer {*}$box
        incr pins
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "pdn: $net_name fed at $pins pins"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage
