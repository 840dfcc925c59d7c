# ECO 1: route the changed nets of the scratch DEF, below the held layers
#
# Every other net is a special net of the scratch DEF, so the router sees
# its wires as fixed shapes and routes the changed nets around them.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_ANTENNA_LEF)
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose

# The held wires keep some spacing and width markers of their own, which no
# iteration can cure, so the rounds are capped. The changed nets were clean
# after the first few.
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -output_drc [file rootname $::env(ECO_ROUTED_DEF)].drc.rpt -verbose 1
write_def $::env(ECO_ROUTED_DEF)
