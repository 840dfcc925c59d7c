# Die search: the release 1.1 floorplan with a 180 um spine, and the area
# that the flow adds taken back as in attempt b
export CHANNEL_SPINE     = 180
export SYNTH_GOAL        = area
export PLACE_KEEP_RESIZE = 0
export MACRO_HALO        = 1.0
