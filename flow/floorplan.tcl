# outline, macro columns, blockages, pins, scan flops and taps

source $::env(FLOW_DIR_SCRIPTS)/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# standard-cell area of the netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $macros] != 10} {
  error "expected ten macros, found [llength $macros]"
}
set sram [[lindex $macros 0] getMaster]
set macro_width [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]
set macro_area [expr {10 * $macro_width * $macro_height}]

# outline from the utilization rule
# When the rule gives a core too small for the two macro columns and the
# channel budgets, the core grows at the same aspect ratio to the smallest that
# holds them, and the utilization then misses its target (the floorplan check
# fails on it).
set site_width 0.46
set row_height 2.72
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {$macro_area + $cell_area / $utilization}]
set rule_width [expr {sqrt($core_area / $aspect)}]
set needed_width [expr {2 * $macro_width + $::env(CHANNEL_WEST) + $::env(CHANNEL_SPINE) + $::env(CHANNEL_EAST) \
  + 2 * $::env(MACRO_TOP_GRID)}]
set needed_height [expr {5 * $macro_height + 6 * $::env(MACRO_TOP_GRID)}]
foreach width $::env(CHANNEL_ROWS) {
  set needed_height [expr {$needed_height + $width}]
}
set core_width [expr {max($rule_width, $needed_width, $needed_height / $aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]

# An outline frozen earlier (CORE_OUTLINE, width and height in um) stands
# whatever the netlist now gives, as long as the macro grid fits in it.
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign $::env(CORE_OUTLINE) core_width core_height
  if {$core_width < $needed_width - 0.01 || $core_height < $needed_height - 0.01} {
    error [format "outline %.2f x %.2f um is under the %.2f x %.2f um that the channel budgets need" \
      $core_width $core_height $needed_width $needed_height]
  }
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
set free_area [expr {$core_width * $core_height - $macro_area}]
set reached [expr {100.0 * $cell_area / $free_area}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "floorplan: rule core %.2f x %.2f um, floorplan needs %.2f x %.2f um" \
  $rule_width [expr {$rule_width * $aspect}] $needed_width $needed_height]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f%% of %.0f um2 free core area" $reached $free_area]
if {$reached < $::env(CORE_UTILIZATION) - 0.5} {
  puts [format "floorplan: utilization misses its target of %s%%" $::env(CORE_UTILIZATION)]
}

# A revision laid out in the base's outline takes the die, the core, the
# macro places and the pins from the base's floorplan DEF instead.
set base_def [expr {[info exists ::env(FLOORPLAN_BASE)] ? $::env(FLOORPLAN_BASE) : ""}]
if {$base_def ne ""} {
  set text [read [open $base_def]]
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> base_dbu
  regexp {DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $text -> x0 y0 x1 y1
  set die_width [expr {double($x1 - $x0) / $base_dbu}]
  set die_height [expr {double($y1 - $y0) / $base_dbu}]
  set row_x0 {}
  set row_y0 {}
  set row_x1 {}
  set row_y1 {}
  foreach {- x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $text] {
    lappend row_x0 $x
    lappend row_y0 $y
    lappend row_x1 [expr {$x + $count * $step}]
    lappend row_y1 [expr {$y + round($row_height * $base_dbu)}]
  }
  set margin_x [expr {double([tcl::mathfunc::min {*}$row_x0]) / $base_dbu}]
  set margin [expr {double([tcl::mathfunc::min {*}$row_y0]) / $base_dbu}]
  set core_width [expr {double([tcl::mathfunc::max {*}$row_x1]) / $base_dbu - $margin_x}]
  set core_height [expr {double([tcl::mathfunc::max {*}$row_y1]) / $base_dbu - $margin}]
  set base_macros {}
  foreach {- name x y orient} [regexp -all -inline -line \
      {^\s*- (\S+) \S*sram\S* \+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)} $text] {
    dict set base_macros $name [list [expr {double($x) / $base_dbu}] [expr {double($y) / $base_dbu}] $orient]
  }
  set base_pins {}
  foreach {- name layer x y} [regexp -all -inline \
      {\n\s*- (\S+) \+ NET [^;]*?\+ LAYER (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)} $text] {
    dict set base_pins [string map {\\ {}} $name] [list $layer [expr {double($x) / $base_dbu}] [expr {double($y) / $base_dbu}]]
  }
  if {[dict size $base_macros] != 10} {
    error "$base_def places [dict size $base_macros] macros, not ten"
  }
  puts [format "floorplan: from %s, core %.2f x %.2f um, die %.2f x %.2f um, %d pins" $base_def \
    $core_width $core_height $die_width $die_height [dict size $base_pins]]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# column positions
# The macro is exactly 99 routing cells wide, so both side edges fall at the
# same point of a routing cell. Half a cell keeps half of the cell that holds
# the side pins outside the macro on either edge.
set grid $::env(MACRO_TOP_GRID)
set side $::env(MACRO_SIDE_OFFSET)
set west_x [expr {$margin_x + $::env(CHANNEL_WEST)}]
set west_x [expr {ceil(($west_x - $side) / $grid) * $grid + $side}]
set east_x [expr {$margin_x + $core_width - $::env(CHANNEL_EAST) - $macro_width}]
set east_x [expr {floor(($east_x - $side) / $grid) * $grid + $side}]
set spine [expr {$east_x - $west_x - $macro_width}]
puts [format "floorplan: west channel %.2f, spine %.2f, east channel %.2f um" \
  [expr {$west_x - $margin_x}] $spine [expr {$margin_x + $core_width - $east_x - $macro_width}]]
if {$spine < $::env(CHANNEL_SPINE)} {
  error [format "spine of %.2f um is under its budget of %s um" $spine $::env(CHANNEL_SPINE)]
}

# row positions
# Spare height goes to every channel in proportion to its budget. Each top edge
# is then pulled down onto the routing grid, so a channel can lose up to one
# grid step against its share.
set channels $::env(CHANNEL_ROWS)
set budget 0.0
foreach width $channels { set budget [expr {$budget + $width}] }
set spare [expr {$core_height - 5 * $macro_height - $budget}]
if {$spare < 0} {
  error [format "core height leaves %.2f um less than the channel budget" [expr {-$spare}]]
}
set offset $::env(MACRO_TOP_OFFSET)
set row_y {}
set y $margin
for {set row 0} {$row < 5} {incr row} {
  set width [lindex $channels $row]
  set y [expr {$y + $width + $spare * $width / $budget}]
  set top [expr {$y + $macro_height}]
  set top [expr {floor(($top - $offset) / $grid) * $grid + $offset}]
  set y [expr {round(($top - $macro_height) * $dbu) / double($dbu)}]
  lappend row_y $y
  set y [expr {$y + $macro_height}]
}
set previous $margin
for {set row 0} {$row < 5} {incr row} {
  set bottom [lindex $row_y $row]
  set channel [expr {$bottom - $previous}]
  puts [format "floorplan: row %d at y %.3f, channel below %.2f um (budget %s)" \
    [expr {$row + 1}] $bottom $channel [lindex $channels $row]]
  if {$channel < [lindex $channels $row] - $grid} {
    error "channel below row [expr {$row + 1}] is under its budget"
  }
  set previous [expr {$bottom + $macro_height}]
}
set north [expr {$margin + $core_height - $previous}]
puts [format "floorplan: north channel %.2f um (budget %s)" $north [lindex $channels 5]]
if {$north < [lindex $channels 5] - $grid} {
  error "north channel is under its budget"
}

if {$base_def ne ""} {
  set xs {}
  set row_y {}
  dict for {name place} $base_macros {
    lappend xs [lindex $place 0]
    lappend row_y [lindex $place 1]
  }
  set west_x [tcl::mathfunc::min {*}$xs]
  set east_x [tcl::mathfunc::max {*}$xs]
  set row_y [lsort -real -unique $row_y]
}

# macros
set names {}
foreach inst $macros {
  if {![regexp {(ctx|tbl)_ram([0-9])} [$inst getName] -> kind index]} {
    error "macro [$inst getName] has no context or table name"
  }
  dict set names ${kind}_ram$index $inst
}
set row 0
foreach pair $::env(MACRO_ROWS) {
  lassign [split $pair :] west east
  set y [lindex $row_y $row]
  foreach {name x orient} [list \
      $west $west_x [lindex $::env(MACRO_ORIENT_WEST) $row] \
      $east $east_x [lindex $::env(MACRO_ORIENT_EAST) $row]] {
    set inst [dict get $names $name]
    if {$base_def ne ""} {
      set base_place [dict get $base_macros [$inst getName]]
      set x [lindex $base_place 0]
      set y [lindex $base_place 1]
      set orient [dict get {N R0 S R180 FN MY FS MX} [lindex $base_place 2]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-9s %-5s row %d at (%.3f, %.3f)" $name $orient [expr {$row + 1}] $x $y]
  }
  incr row
}

# The SRAM's abstract obstructs met3 and met4 only where its own wires run,
# and the router would take the gaps between them. No signal may cross a
# macro, so met3 and met4 are blocked over each one, short of the edge pins.
set inset [expr {round($::env(MACRO_ROUTE_INSET) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach layer_name {met3 met4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# channel mouths and the transmit-level reservation
# A box reaches from FROM to TO um away from the spine, or from the spine to
# DEPTH when only one figure is given.
proc channel_box {side channel args} {
  global west_x east_x macro_width macro_height row_y
  if {[llength $args] == 1} {
    set args [list 0 [lindex $args 0]]
  }
  lassign $args from to
  set lower [expr {[string index $channel 0] - 1}]
  set y0 [expr {[lindex $row_y $lower] + $macro_height}]
  set y1 [lindex $row_y [expr {$lower + 1}]]
  if {$side eq "west"} {
    set x1 [expr {$west_x + $macro_width - $from}]
    set x0 [expr {$west_x + $macro_width - $to}]
  } else {
    set x0 [expr {$east_x + $from}]
    set x1 [expr {$east_x + $to}]
  }
  return [list $x0 $y0 $x1 $y1]
}
proc soft_blockage {box} {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}
foreach mouth $::env(MOUTH_BLOCKAGES) {
  soft_blockage [channel_box {*}[split $mouth :]]
}

# The final revision's transmit-level stage goes beside the output queue. The
# base keeps its space free with a soft blockage, which the legalizer and the
# taps may still use.
foreach reserve $::env(TX_LEVEL_RESERVE) {
  soft_blockage [channel_box {*}[split $reserve :]]
}

# unit regions
# Each entry is NAME=AREA+AREA..., and binds every cell of the unit u_NAME
# whose name the netlist keeps (flops, clock gates and macro wrappers) to the
# areas, each a channel box as SIDE:CHANNEL:FROM:TO or the spine beside macro
# rows as spine:ROW-ROW. The unnamed logic between them follows.
proc spine_box {rows} {
  global west_x east_x macro_width macro_height row_y
  lassign [split $rows -] first last
  if {$last eq ""} {
    set last $first
  }
  return [list [expr {$west_x + $macro_width}] [lindex $row_y [expr {$first - 1}]] \
    $east_x [expr {[lindex $row_y [expr {$last - 1}]] + $macro_height}]]
}
foreach entry $::env(UNIT_REGIONS) {
  lassign [split $entry =] unit areas
  set region [odb::dbRegion_create $block $unit]
  foreach area [split $areas +] {
    set fields [split $area :]
    if {[lindex $fields 0] eq "spine"} {
      lassign [spine_box [lindex $fields 1]] x0 y0 x1 y1
    } else {
      lassign [channel_box {*}$fields] x0 y0 x1 y1
    }
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "floorplan: region %s takes %.2f %.2f %.2f %.2f" $unit $x0 $y0 $x1 $y1]
  }
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_$unit.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: region $unit holds $members cells"
}

if {$base_def eq ""} {
  source $::env(FLOW_DIR_SCRIPTS)/pins.tcl
} else {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $base_pins $name]} {
      error "port $name has no pin in $base_def"
    }
    lassign [dict get $base_pins $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts "floorplan: [dict size $base_pins] pins placed as in $base_def"
}
source $::env(FLOW_DIR_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_DIR_SCRIPTS)/taps.tcl

save_stage
