# Attempt 2 at the outline: contexts in the west column and tables in the
# east, so that the traffic between them crosses the spine inside the
# horizontal channels. Context rows pair their read edges (rows 1 and 2,
# 3 and 4), the table rows pair their port-1 data edges (rows 2 and 3,
# 4 and 5).

export MACRO_ROWS        = ctx_ram0:ctx_ram5 ctx_ram1:tbl_ram0 ctx_ram2:tbl_ram1 ctx_ram3:tbl_ram2 ctx_ram4:tbl_ram3
export MACRO_ORIENT_WEST = R0 MX R0 MX R0
export MACRO_ORIENT_EAST = MY MY R180 MY R180
export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 0
export CHANNEL_SPINE     = 20
export CHANNEL_ROWS      = 20 30 30 30 30 14
export MACRO_HALO        = 2.0
export DENSITY_LIMITS    =
export PIN_PITCH_TRACKS  = 1
export MOUTH_BLOCKAGES   =
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
