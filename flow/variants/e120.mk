# Die search: a 120 um spine with the channels cut in proportion, and the
# area that the flow adds taken back as in attempt b
export CHANNEL_SPINE     = 120
export CHANNEL_ROWS      = 25 40 75 40 45 25
export PLACE_KEEP_RESIZE = 0
export MACRO_HALO        = 1.0
