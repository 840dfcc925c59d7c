# libraries by corner and stage I/O for the stages after placement

set_thread_count $::env(NUM_CORES)

# corners
# Each stage loads the slow and fast corners together, so that repair sees
# setup and hold at once. The clock report loads one corner a session.
set corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : $::env(CORNERS)}]
define_corners {*}$corners
foreach corner $corners {
  set key [string toupper $corner]
  read_liberty -corner $corner $::env(LIB_$key)
  read_liberty -corner $corner $::env(SRAM_LIB)
}

# The SRAM LEF is the run-time copy with antenna gate areas on its inputs.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_ANTENNA_LEF)

set stage_dir $::env(FLOW_DIR)/$::env(STAGE)
file mkdir $stage_dir

# Stages pass databases, which keep the router's layer plan for the clock
# trunks that a DEF loses. A database carries no global connections, so each
# stage sets them again.
#
# The SRAM master in a database comes from the bare LEF read at the
# floorplan, and reading the database drops the copy loaded above. The copy's
# gate areas are set on that master again, so that antenna repair and check
# count the SRAM inputs as sign-off does.
proc read_stage {stage} {
  read_db $::env(FLOW_DIR)/$stage/$::env(DESIGN_NAME).odb
  set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
  set pin_name ""
  set gate_pins 0
  foreach line [split [read [open $::env(SRAM_ANTENNA_LEF)]] \n] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin_name
    if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)\s*;} $line -> area]} {
      set mterm [$master findMTerm $pin_name]
      if {![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $area
      }
      incr gate_pins
    }
  }
  puts "$::env(SRAM_NAME): antenna gate area on $gate_pins pins"
  add_global_connection -net VDD -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -pin_pattern {^VPB$}
  add_global_connection -net VDD -pin_pattern {^vccd1$}
  add_global_connection -net VSS -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -pin_pattern {^VNB$}
  add_global_connection -net VSS -pin_pattern {^vssd1$}
}

# clock latency of a pin at the slow corner, midway between early and late
proc slow_latency {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

proc save_stage {} {
  set base $::stage_dir/$::env(DESIGN_NAME)
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

source $::env(FLOW_DIR_SCRIPTS)/constraints.tcl
