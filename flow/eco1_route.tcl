# ECO 1: route the changed nets of the scratch DEF
#
# Every other net is a special net of the scratch DEF, so the router sees
# its wires as fixed shapes and routes the changed nets around them.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_ANTENNA_LEF)
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
# The held wiring fills the global router's edges, and on the final revision
# of release 1.6 its route of the changed nets left one edge one track over.
# The detailed router works on the real tracks, and the shorts check after it
# judges what it leaves, so the global route may end congested.
global_route -verbose -allow_congestion

# The global router may put an antenna cell on a long new net. An ECO adds
# no cell, so such a cell is taken out again and the detailed router cures
# the antenna with metal alone.
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    puts "eco1: the global router added [$inst getName] ([[$inst getMaster] getName]); taken out"
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
}

source $::env(ECO_ROUTE_HOOK)
write_def $::env(ECO_ROUTED_DEF)
