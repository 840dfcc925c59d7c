# SDC reading shared by every layout stage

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

# design repair's longest unbuffered wire (REPAIR_MAX_WIRE), as options
set max_wire {}
if {[info exists ::env(REPAIR_MAX_WIRE)] && $::env(REPAIR_MAX_WIRE) ne ""} {
  set max_wire [list -max_wire_length $::env(REPAIR_MAX_WIRE)]
}
