# Die search: a 100 um spine with the channels cut in proportion, and the
# area that the flow adds taken back as in attempt b
export CHANNEL_SPINE     = 100
export CHANNEL_ROWS      = 20 35 60 35 40 20
export PLACE_KEEP_RESIZE = 0
export MACRO_HALO        = 1.0
