# Die search: a 170 um spine with the channels cut a little, and the area
# that the flow adds taken back as in attempt b
export CHANNEL_SPINE     = 170
export CHANNEL_ROWS      = 35 55 100 55 62 35
export PLACE_KEEP_RESIZE = 0
export MACRO_HALO        = 1.0
