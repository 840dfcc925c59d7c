# density limits for global placement, from DENSITY_LIMITS in flow/config.mk

# Each entry is AREA=PERCENT, with AREA as in flow/areas.tcl.

source $::env(FLOW_DIR_SCRIPTS)/areas.tcl

set density_blockages {}
foreach entry $::env(DENSITY_LIMITS) {
  lassign [split $entry =] area percent
  lassign [area_box $area] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $percent
  lappend density_blockages $blockage
  puts [format "density: %-22s at most %s%% full, %.1f %.1f %.1f %.1f" $area $percent \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
