# Widened outline trial: spine 260 um, warp and output queue bound beside the symbol pins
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
# The output queue's flops and clock gates stand with the warp in the channel
# of the symbol pins, so that the queue is not split across row 3.
export UNIT_REGIONS      = back_end.u_warp=east:34:0:300 output_queue=east:34:300:683
export TX_LEVEL_RESERVE  = west:34:0:250
