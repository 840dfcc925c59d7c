# Attempt a at the specification's outline: the tall grid of attempt 1, with
# the columns against the core's sides so that the whole width left by the
# macros goes to the spine, on the outline frozen from the base netlist

export CORE_OUTLINE      = 1426.0 2282.08
export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 0
export CHANNEL_SPINE     = 20
export CHANNEL_ROWS      = 20 30 30 30 30 14
export MACRO_HALO        = 2.0
export DENSITY_LIMITS    =
export PIN_PITCH_TRACKS  = 1
export MOUTH_BLOCKAGES   =
