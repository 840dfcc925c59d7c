# Attempt 1 at the outline: the tall grid of the first layout with the
# columns against the core's sides, so that the whole 60 um across goes to the
# spine, and the side pins are reached through the die margin

export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 0
export CHANNEL_SPINE     = 20
export CHANNEL_ROWS      = 20 30 30 30 30 14
export MACRO_HALO        = 2.0
export DENSITY_LIMITS    =
export PIN_PITCH_TRACKS  = 1
export MOUTH_BLOCKAGES   =
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
