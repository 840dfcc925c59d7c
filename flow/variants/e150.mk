# Die search: a 150 um spine with the channels cut in proportion, and the
# area that the flow adds taken back as in attempt b
export CHANNEL_SPINE     = 150
export CHANNEL_ROWS      = 30 50 90 50 55 30
export PLACE_KEEP_RESIZE = 0
export MACRO_HALO        = 1.0
