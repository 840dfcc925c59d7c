# Final revision with spare cells, and length limits on every signal net of 150 um or more
include flow/variants/final.mk
export NET_LENGTH_FROM   = 150
export CHANNEL_SPINE     = 180
export REPAIR_MAX_WIRE   =
