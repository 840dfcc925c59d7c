# Attempt 1 at the outline with data-flow regions: the grid of attempt 1, each
# unit's flops and clock gates bound to the channels beside the macro pins
# that it uses, and soft blockages at the channel mouths

export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 0
export CHANNEL_SPINE     = 20
export CHANNEL_ROWS      = 20 30 30 30 30 14
export MACRO_HALO        = 2.0
export DENSITY_LIMITS    =
export PIN_PITCH_TRACKS  = 1
export MOUTH_BLOCKAGES   = west:45:10 east:45:10 west:23:10 east:23:10
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
export UNIT_REGIONS      = regfile=spine:1 intake=spine:2-3+west:12:0:683+east:12:0:683+west:23:0:683+east:23:0:683 back_end=spine:2-3+west:23:0:683+east:23:0:683+west:34:0:683+east:34:0:683 table_port=spine:4-5+west:45:0:683+east:45:0:683 output_queue=east:34:0:683
export TX_LEVEL_RESERVE  =
