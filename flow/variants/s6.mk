# Base at the release 1.2 die with spare cells, the wire limit of 500 um (also after timing repair) and length limits from 150 um
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
export CHANNEL_SPINE     = 180
