# libraries and stage I/O shared by every layout stage

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)

set stage_dir $::env(FLOW_DIR)/$::env(STAGE)
file mkdir $stage_dir

proc read_stage {stage} {
  read_db $::env(FLOW_DIR)/$stage/$::env(DESIGN_NAME).odb
}

proc save_stage {} {
  set base $::stage_dir/$::env(DESIGN_NAME)
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

source $::env(FLOW_DIR_SCRIPTS)/constraints.tcl
