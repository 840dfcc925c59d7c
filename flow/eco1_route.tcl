# ECO 1: route the changed nets of the scratch DEF, below the held layers
#
# Every other net is a special net of the scratch DEF, so the router sees
# its wires as fixed shapes and routes the changed nets around them.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_ANTENNA_LEF)
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)

# Met4 and via3 carry the chip grid's straps beside the signal wires and are
# held, like met5, so the changed nets stay on met1 to met3.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc [file rootname $::env(ECO_ROUTED_DEF)].drc.rpt -verbose 1
write_def $::env(ECO_ROUTED_DEF)
