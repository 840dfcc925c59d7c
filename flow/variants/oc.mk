# Attempt c at the specification's outline: the table macros in rows 1 and 2,
# beside the register file and the south pins, with their read ports facing
# channel 12, where the engines, the intake and the frame pins sit. The
# context macros take rows 3 to 5, mirrored so that no channel faces two
# port-0 edges, with the back end and the context port among them and the
# symbol pins on channel 45. Settings otherwise as attempt b.

include flow/variants/ob.mk

export MACRO_ROWS        = tbl_ram0:tbl_ram1 tbl_ram2:tbl_ram3 ctx_ram0:ctx_ram1 ctx_ram2:ctx_ram3 ctx_ram4:ctx_ram5
export MACRO_ORIENT_WEST = R0 MX MX MX MX
export MACRO_ORIENT_EAST = MY R180 R180 R180 R180
export CHANNEL_ROWS      = 20 28 28 30 30 20
export PIN_ORDER         = flow/variants/pins_oc.txt
export TX_LEVEL_RESERVE  = east:45:300 west:45:250
