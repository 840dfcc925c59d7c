# global route and congestion report

source $::env(FLOW_DIR_SCRIPTS)/load.tcl
read_stage scan_stitch
read_constraints $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment {*}[split $adjustment :]
}

# The last overflow is scattered single tracks, which the router's rip-up
# rounds clear when they are not cut short, so the rounds are given.
# Routing goes on through overflow so that the congestion report is always
# written. The congestion map step then fails the target on any overflow.
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $stage_dir/congestion.rpt \
  -guide_file $stage_dir/$::env(DESIGN_NAME).guide

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

save_stage
