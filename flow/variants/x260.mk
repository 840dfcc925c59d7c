# Widened outline trial: spine 260 um, symbol pins beside the warp in the channel of rows 2 and 3
# soft blockages at the crowded channel mouths, router reserve at the standard
export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 8
export CHANNEL_SPINE     = 260
export CHANNEL_ROWS      = 40 60 110 60 70 40
export MACRO_HALO        = 2.0
export MOUTH_BLOCKAGES   = west:45:40 east:45:40 west:23:30 east:23:30
export DENSITY_LIMITS    = spine:2-3=45 channel:3:west:0:300=50 channel:3:east:0:500=50
export PIN_PITCH_TRACKS  = 2
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
export PIN_ORDER         = flow/variants/pins_east23.txt
