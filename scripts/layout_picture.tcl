# picture of the globally routed layout: macros, cells and pins, without the supply straps

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/groute/$::env(DESIGN_NAME).def

save_image -width 520 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_DIR)/pictures/placement.png
