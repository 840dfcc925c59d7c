# Base on a die 20 um wider, the 10 um given to each edge strip, with the wire limit and length limits
export CHANNEL_WEST      = 10
export CHANNEL_EAST      = 18
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
