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

# The placement stage is read from its DEF, so that the SRAMs take the
# antenna values of the copy read above. Later stages pass databases, which
# keep the router's layer plan for the clock trunks that a DEF loses. Neither
# carries the global connections, so each stage sets them again.
proc read_stage {stage} {
  set base $::env(FLOW_DIR)/$stage/$::env(DESIGN_NAME)
  if {$stage eq "place"} {
    read_def $base.def
  } else {
    read_db $base.odb
  }
  add_global_connection -net VDD -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -pin_pattern {^VPB$}
  add_global_connection -net VDD -pin_pattern {^vccd1$}
  add_global_connection -net VSS -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -pin_pattern {^VNB$}
  add_global_connection -net VSS -pin_pattern {^vssd1$}
}

proc save_stage {} {
  set base $::stage_dir/$::env(DESIGN_NAME)
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

proc read_constraints {sdc} {
  # Wrap the SDC object queries so that a name matching nothing stops the stage
  # instead of leaving a silently empty constraint.
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query sdc_query_$query
    proc $query {args} [format {
      set found [sdc_query_%1$s {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_unmatched "%1$s $args"
      }
      return $found
    } $query]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename $query {}
    rename sdc_query_$query $query
  }
  if {$status} {
    error "reading $sdc failed: $message"
  }
  if {[llength $::sdc_unmatched]} {
    foreach query $::sdc_unmatched {
      puts "SDC query matches nothing: $query"
    }
    error "$sdc has [llength $::sdc_unmatched] queries that match nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}
