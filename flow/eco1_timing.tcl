# ECO 1: slack and arrival of every net of the start layout at the slow corner
#
# The patch planner keeps a new branch off a net whose loads cannot take its
# delay, and off a net that comes too late for the pin it would feed.

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_db $::env(ECO_START_DB)
set corner $::env(TIMING_CORNER)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
set spef $stage_dir/start.$corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $spef

# net, driver pin's latest arrival, the net's least setup slack, in ns
set handle [open $::env(ECO_TIMING) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  set arrival [get_property $pin arrival_max]
  puts $handle "[$net getName] $arrival $slack"
}
close $handle
