# picture of the globally routed layout: macros and placed cells, without wires or straps

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/groute/$::env(DESIGN_NAME).def

# A cell is one or two pixels across at this width. The routing guides would
# cover the cells, so the signal and clock nets are left out too.
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(FLOW_DIR)/pictures/placement.png
