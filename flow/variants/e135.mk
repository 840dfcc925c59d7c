# Die search: a 135 um spine with the channels cut in proportion, and the
# area that the flow adds taken back as in attempt b
export CHANNEL_SPINE     = 135
export CHANNEL_ROWS      = 28 45 82 45 50 28
export PLACE_KEEP_RESIZE = 0
export MACRO_HALO        = 1.0
