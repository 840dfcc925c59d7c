# Base on a die with a 190 um spine, with the wire limit and length limits
export CHANNEL_SPINE     = 190
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
