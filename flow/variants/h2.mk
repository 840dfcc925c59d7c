# Trial: the spine beside rows 2 and 3 and the west mouth of channel 23 kept
# thinner at global placement, where the route stage of the release 1.7 base
# laid its detours
export DENSITY_LIMITS    = spine:2-3=40 channel:3:west:0:300=42 channel:3:east:0:500=50
