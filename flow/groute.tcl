# global route and congestion reports

source $::env(FLOW_DIR_SCRIPTS)/load.tcl
read_stage scan_stitch
read_constraints $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The placement is judged on the tracks there are. The route stage sets the
# standard reserve once the tree is built and timing repaired, and stops only
# where an edge has no track left. Before that the clock nets are single nets of up to 800
# pins, and the router then takes part of the reserve at a few dozen edges
# that still have free tracks. The route on the full tracks gives the
# verdict, and a route at the reserve follows, so that the use of the reserve
# is on record. The second route also gives the guides.
#
# The last overflow is scattered single tracks, which the router's rip-up
# rounds clear when they are not cut short, so the rounds are given. The
# router writes a congestion report only where edges are over capacity, and
# a later route may write the markers of an earlier one, so the clean route
# comes first, an old report is removed, and an empty one stands for none.
proc route_and_report {report} {
  file delete -force $report
  global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $report \
    -guide_file $::stage_dir/$::env(DESIGN_NAME).guide
  if {![file exists $report]} {
    close [open $report w]
  }
}

foreach adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment [lindex [split $adjustment :] 0] 0
}
route_and_report $stage_dir/congestion.rpt

foreach adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment {*}[split $adjustment :]
}
route_and_report $stage_dir/congestion_reserve.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

save_stage
