# Options of the layout tool's own tree builder, added to each
# clock_tree_synthesis call of flow/clock_tree.tcl.
#
# -max_slew sets the leaves' slew aim; without it the builder aims at the
# libraries' pace (163 ps at the slow corner here). -max_sink_slew is the limit
# it builds under, and -max_skew bounds the skew it may spend. The tree is
# planned and balanced by the flow, so the builder spends no skew on data
# paths (-no_timing) and copies no gates of its own (-no_gate_clones).
set cts_tool_options [list -max_slew $::env(CTS_SLEW_AIM) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) \
  -max_skew $::env(CTS_MAX_SKEW) -no_timing -no_gate_clones]
