# picture of the globally routed layout, cells and supply straps

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/groute/$::env(DESIGN_NAME).def

save_image -width 1200 $::env(FLOW_DIR)/pictures/placement.png
