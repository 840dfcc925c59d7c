# picture of a layout stage: macros and cells, with the signal wires of a routed stage

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/$::env(PICTURE_STAGE)/$::env(DESIGN_NAME).def

# A cell is one or two pixels across at this width. Routing guides would cover
# the cells, so nets are drawn only for a routed stage.
set wires [expr {$::env(PICTURE_STAGE) in {route final} ? "true" : "false"}]
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  $::env(FLOW_DIR)/pictures/$::env(PICTURE_STAGE).png
