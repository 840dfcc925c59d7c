# Trial: the west mouth of channel 23 kept free 60 um deep, where the route
# stage of the release 1.7 base laid its detours
export MOUTH_BLOCKAGES   = west:45:40 east:45:40 west:23:60 east:23:30
