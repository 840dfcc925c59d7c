# Final revision with spare cells, design repair buffering every wire over 500 um, and length limits on every signal net of 150 um or more
include flow/variants/final.mk
export REPAIR_MAX_WIRE   = 500
export NET_LENGTH_FROM   = 150
export CHANNEL_SPINE     = 180
