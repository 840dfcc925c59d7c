# Length limits on nets, for flow/net_lengths.tcl: the layout tool's own
# set_net_routing, which its global and detailed routers and its repairs keep
# to as far as they can. Nets behind buffers added later take the limit over.
proc limit_net_lengths {limits} {
  dict for {limit names} $limits {
    set_net_routing -max_length $limit [get_nets $names]
  }
}
