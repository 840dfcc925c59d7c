# clock trees, timing repair at both corners and legalization

source $::env(FLOW_DIR_SCRIPTS)/corners.tcl
read_stage scan_stitch
read_constraints $::env(SDC_FUNC)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_PADDING_CELLS) -left 1 -right 1

# trees
source $::env(FLOW_DIR_SCRIPTS)/clock_tree.tcl

# port budgets against the built trees
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree's slew aim binds only at register clock pins. A clock gate far
# from its leaf buffer sees a slower edge, so each sink over the aim gets a
# buffer of its own.
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if {[get_property $pin slew_max_rise] > $::env(CTS_MAX_SINK_SLEW)} {
    set label [regsub -all {[^A-Za-z0-9]} [get_full_name $pin] _]_slew
    set_dont_touch [insert_buffer -load_pins $pin -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name $label -net_name $label]
    puts "[get_full_name $pin]: buffered for slew"
  }
}
estimate_parasitics -placement

# The tree builder leaves axi_clk at its own depth, well short of core_clk's,
# so a chain of buffers at its root brings its registers' mean up to
# core_clk's. SRAM clock pins that the tree reaches early get buffers of
# their own. Late ones are left and reported. Setup repair resizes the
# registers and moves the mean, so this runs again after it.
proc balance_trees {} {
  set tolerance $::env(CTS_BALANCE_TOLERANCE)
  set core_mean [mean_clock_arrival core_clk slow]
  set root_net [get_nets -of_objects [get_ports axi_clk]]
  while {[mean_clock_arrival axi_clk slow] < $core_mean - $tolerance} {
    set buffer [insert_buffer -net $root_net -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name axi_clk_delay -net_name axi_clk_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
  }
  while {[mean_clock_arrival axi_clk slow] > $core_mean + $tolerance} {
    set buffer [lindex [get_cells -quiet axi_clk_delay*] 0]
    if {$buffer eq ""} {
      break
    }
    unset_dont_touch $buffer
    remove_buffers [get_full_name $buffer]
    estimate_parasitics -placement
  }
  set chain [llength [get_cells -quiet axi_clk_delay*]]
  puts [format "axi_clk: %d delay buffers, mean latency %.3f ns against core_clk's %.3f ns" \
    $chain [mean_clock_arrival axi_clk slow] $core_mean]

  set macros [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
  foreach pin [get_pins -of_objects $macros -filter "name =~ clk*"] {
    set name [get_full_name $pin]
    set label [regsub -all {[^A-Za-z0-9]} $name _]_delay
    while {[slow_latency $pin] < $core_mean - $tolerance} {
      set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(CTS_MACRO_BUFFER) \
        -buffer_name $label -net_name $label]
      set_dont_touch $buffer
      estimate_parasitics -placement
    }
    puts [format "%s: %d delay buffers, %+.3f ns from the register mean" $name \
      [llength [get_cells -quiet $label*]] [expr {[slow_latency $pin] - $core_mean}]]
  }
}

balance_zones
balance_trees

# port buffers
# buffer_ports leaves out the inputs under case analysis, so test_mode and
# scan_en get theirs by hand, and dont_touch keeps those through the repairs.
buffer_ports
foreach port {test_mode scan_en} {
  set_dont_touch [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name ${port}_port -net_name ${port}_port]
}

# The nets between the ports and their buffers stay as they are, so that no
# repair hangs logic on a port ahead of its buffer (a hold repair once left
# the first reset synchronizer stage on core_rst_n itself).
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets -of_objects $port]
}

# repair at both corners
# Repair sees no slew on a net that case analysis holds, and scan_en is held
# in both modes, so its tree would go unrepaired. Design repair runs with
# scan_en free, and the SDC is read again before timing repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) {*}$max_wire
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
balance_trees
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect

# checks that stop the flow
check_placement -verbose
set crossing [check_clock_crossings]
if {$crossing} {
  error "$crossing clock nets have pins on both sides of a macro row"
}

estimate_parasitics -placement
set report $stage_dir/$::env(DESIGN_NAME)
report_clock_skew -setup -digits 3 > $report.skew.rpt
report_clock_skew -hold -digits 3 >> $report.skew.rpt
foreach corner $corners {
  report_clock_latency -corner $corner -digits 3 > $report.latency_$corner.rpt
}
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report.hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report.drv.rpt

foreach corner $corners {
  puts "timing cts $corner:"
  report_check_types -corner $corner -max_delay -min_delay -digits 3
}
puts "timing cts:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage
