# Widened outline trial: spine 180 um, columns against the core's sides,
# router reserve at the standard
export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 0
export CHANNEL_SPINE     = 180
export CHANNEL_ROWS      = 40 60 60 60 70 40
export MACRO_HALO        = 2.0
export DENSITY_LIMITS    =
export PIN_PITCH_TRACKS  = 1
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
export MOUTH_BLOCKAGES   =
