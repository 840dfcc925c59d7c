# s6 with design repair aiming 30% under the slew limit on estimated wires
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
export REPAIR_SLEW_MARGIN = 30
export CHANNEL_SPINE     = 180
