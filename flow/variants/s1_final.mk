# Final revision with spare cells, release 1.2 settings otherwise
include flow/variants/final.mk
export CHANNEL_SPINE     = 180
export REPAIR_MAX_WIRE   =
export NET_LENGTH_FROM   =
