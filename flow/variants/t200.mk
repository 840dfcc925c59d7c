# Widened outline trial: spine 200 um, the channel of rows 2 and 3 taller,
# frame pins over three channels, router reserve at the standard
export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 8
export CHANNEL_SPINE     = 200
export CHANNEL_ROWS      = 40 60 90 60 70 40
export MACRO_HALO        = 2.0
export DENSITY_LIMITS    =
export PIN_ORDER         = flow/variants/pins_split.txt
export PIN_PITCH_TRACKS  = 2
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
export MOUTH_BLOCKAGES   =
