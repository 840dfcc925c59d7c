# picture of a layout stage: macros and cells, with the signal wires of a routed stage

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/$::env(PICTURE_STAGE)/$::env(DESIGN_NAME).def

# A cell is one or two pixels across at this width. Routing guides would cover
# the cells, so nets are drawn only for a routed stage. A clock picture draws
# the clock wires alone.
set routed [expr {$::env(PICTURE_STAGE) in {route eco final}}]
set clock_only [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
set signal [expr {$routed && !$clock_only ? "true" : "false"}]
set clock [expr {$routed ? "true" : "false"}]
set name [expr {$clock_only ? "$::env(PICTURE_STAGE)_clock" : $::env(PICTURE_STAGE)}]
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signal] -display_option [list Nets/Clock $clock] \
  $::env(FLOW_DIR)/pictures/$name.png
