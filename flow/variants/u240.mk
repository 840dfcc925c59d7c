# Widened outline trial: spine 240 um, the channel of rows 2 and 3 taller,
# the spine's cluster beside it held to 45%, router reserve at the standard
export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 8
export CHANNEL_SPINE     = 240
export CHANNEL_ROWS      = 40 60 90 60 70 40
export MACRO_HALO        = 2.0
export DENSITY_LIMITS    = spine:2-3=45 channel:3:west:0:300=50 channel:3:east:0:300=50
export PIN_PITCH_TRACKS  = 2
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
export MOUTH_BLOCKAGES   =
