# smp_bank layout settings, read by the Makefile and exported to the flow scripts

# design and kit
export DESIGN_NAME     = smp_bank
export FLOW_VARIANT   ?= base
export PLATFORM        = sky130hd
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF        = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF          = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SRAM_NAME       = sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_LEF        = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
export SRAM_LIB_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export LIB_SLOW        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SDC_FUNC        = constraints/smp_bank_func.sdc
export SDC_SHIFT       = constraints/smp_bank_shift.sdc
export NUM_CORES      ?= 8

# floorplan
export CORE_UTILIZATION  = 44.5
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN       = 5.44
export PLACE_SITE        = unithd
export MACRO_ROWS        = ctx_ram0:ctx_ram1 ctx_ram2:ctx_ram3 ctx_ram4:ctx_ram5 tbl_ram0:tbl_ram1 tbl_ram2:tbl_ram3
export MACRO_ORIENT_WEST = R0 R0 R0 R0 MX
export MACRO_ORIENT_EAST = MY MY MY MY R180
# Cells keep 1 um from the macros. Every SRAM signal pin is on met3 or met4,
# above the cells, and the 2 um of release 1.1 cost a row beside each edge.
export MACRO_HALO        = 1.0
export MACRO_TOP_GRID    = 6.9
export MACRO_TOP_OFFSET  = 0.8
export MACRO_SIDE_OFFSET = 3.45
export MACRO_ROUTE_INSET = 1.5

# least channel widths in um, from the track budget in the floorplan document
export CHANNEL_WEST      = 0
export CHANNEL_EAST      = 8
# At 180 um (release 1.2) the nets that must pass rows 2 and 5 found no room
# beside them, and detailed routing laid some as 2 mm round a row, past what
# any driver holds within the slew limit (runs/closure_1_3.rst).
export CHANNEL_SPINE     = 200
export CHANNEL_ROWS      = 40 60 110 60 70 40

# soft blockages as side:channel:depth, depth in um from the spine
export MOUTH_BLOCKAGES   = west:45:40 east:45:40 west:23:30 east:23:30
# The transmit-level reserve lies on both sides of the spine, where the final
# revision's stage goes between the warp and the output queue.
export TX_LEVEL_RESERVE  = east:34:300 west:34:250
export UNIT_REGIONS      =
# how far from the spine a context record may stand, in um
export RECORD_REACH      = 250

# density limits on global placement, AREA=PERCENT (see flow/density.tcl)
# The intake and the back end gather in the spine beside rows 2 and 3 and in
# the channel between them, where the context buses meet, so the logic is
# kept thin there.
export DENSITY_LIMITS    = spine:2-3=45 channel:3:west:0:300=50 channel:3:east:0:500=50

# pins
export PIN_ORDER         = flow/pin_order.txt
export PIN_LAYER_SIDE    = met3
export PIN_LAYER_SOUTH   = met2
export PIN_PITCH_TRACKS  = 2

# taps
export TAP_CELL_NAME     = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE      = 14
export ROW_MIN_WIDTH     = 14

# scan
export SCAN_FLOP_MAP     = dfrtp:sdfrtp dfxtp:sdfxtp dfstp:sdfstp dfrbp:sdfrbp dfxbp:sdfxbp dfsbp:sdfsbp dfrtn:sdfrtn dfbbn:sdfbbn dfbbp:sdfbbp

# power grid
export PDN_RAIL_WIDTH    = 0.48
export PDN_M4_WIDTH      = 1.6
export PDN_M4_PITCH      = 27.2
export PDN_M4_SPINE_PITCH = 54.4
export PDN_M5_WIDTH      = 1.6
export PDN_M5_PITCH      = 27.2

# placement
export PLACE_DENSITY     = 0.62
# Timing-driven placement keeps none of the buffers of its trial repairs,
# which took 16% of the rows at the specification's outline and 20% of the
# placed area in release 1.1. Design repair after placement, with its
# margins, buffers what the placed wires need (runs/outline_attempts.rst).
export PLACE_KEEP_RESIZE = 0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export DONT_USE_CELLS    = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# spare cells (see flow/spares.tcl and the floorplan document)
# The kit holds what ECO 1 took for one sticky flag (four nor2, two nand2, an
# inverter, an a21oi and a flop) with one of each gate to spare, and two
# repeaters. Every point of the rows stands within SPARE_REACH of a whole kit.
# The lattice is planned 20 um closer, for the members' spread after
# legalization.
export SPARE_CELLS       = nor2_2:4 nand2_2:3 inv_2:2 a21oi_2:2 xor2_1:1 mux2_2:1 buf_8:1 buf_4:1 dfrtp_1:1
export SPARE_BUFFER      = buf_8
export SPARE_REACH       = 150
export SPARE_PLAN_REACH  = 130

# global route
# The reserve is set in the global-route stage only. The placer reads it too,
# and then swells every cell by it.
export GRT_ITERATIONS    = 200
export GRT_ADJUST        = met1:0.45 met2:0.35 met3:0.1 met4:0.1
# length limits on signal nets whose least route is NET_LENGTH_FROM um or
# more (see flow/net_lengths.tcl); empty for none
# Nets of 150 um and more were the ones laid as millimetre detours
# (runs/detours.rst), and the limits keep them first in line.
export NET_LENGTH_FROM   = 150
export NET_LENGTH_FACTOR = 1.5
# extra reserve of the route and ECO stages in crowded places, AREA=FRACTION
# (see flow/areas.tcl); empty for none
export GRT_REGION_ADJUST =

# timing reports
export REPORT_PATHS      = 10

# corners after placement
export CORNERS          = slow fast
export LIB_FAST         = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TYPICAL      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export RC_RULES_SLOW    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RC_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export RC_RULES_FAST    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export SRAM_ANTENNA_LEF = $(FLOW_DIR)/libs/$(SRAM_NAME).lef
export SRAM_GATE_AREA   = 0.06
export TIE_PADDING_CELLS = sky130_fd_sc_hd__conb_1

# clock tree (see flow/clock_tree.tcl)
export CLOCK_TRUNK_CELL  = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAP_CELL    = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS       = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ROOT_BUFFER   = sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE  = 32
export CTS_CLUSTER_DIAMETER = 150
# Slew at register and gate clock pins, slow corner. The SDC allows 0.75 ns
# on every net, and sign-off holds clock pins to 150 ps at the typical
# corner, which binds. At equal load the kit's clock buffers switch 1.5 to
# 1.7 times slower at the slow corner than at typical, so the limit here is
# 0.23 ns. The tree aims 0.05 ns under it, for what routed wires add to the
# estimate that it is built on, and a pin over the limit gets a buffer of its
# own after the tree is built.
export CTS_SLEW_AIM      = 0.18
export CTS_MAX_SINK_SLEW = 0.23
export CTS_MAX_SKEW      = 0.15
export CTS_BALANCE_TOLERANCE = 0.1
export CTS_DELAY_BUFFER  = sky130_fd_sc_hd__clkbuf_4
export CTS_MACRO_BUFFER  = sky130_fd_sc_hd__clkbuf_2
# Repair margins from the comparison of flow and sign-off timing on the routed
# base (runs/flow_timing.rst). Global-route estimates never read a setup
# endpoint better than sign-off, so setup needs little. They read the hold
# of the paths from core_clk to axi_clk up to 0.124 ns better than sign-off
# at the fast corner, so hold keeps 0.15 ns.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.15
# The ECO stage repairs hold on the flow's extracted wires, which read hold
# from axi_clk to core_clk up to 0.085 ns better than sign-off at the fast
# corner (runs/flow_timing.rst).
export ECO_HOLD_MARGIN   = 0.10
export ECO_ROUNDS        = 2
# further router calls in an ECO round whose route left markers or antennas
# The release 1.7 base's first round left 60, 26, 23, 18 and 10 markers after
# its route and four further calls.
export ECO_MORE_ROUTES   = 8
# A gated group this much later than the register mean at the slow corner,
# on routed wires, has its clock gate moved one level up the tap tree.
export CLOCK_LATE_LIMIT  = 0.25
# Sign-off read 0.769 ns on a signal net that design repair had left under
# the SDC's 0.75 ns, so repair keeps 10% of the limit in hand.
export REPAIR_SLEW_MARGIN = 10
# The ECO sizes cells on extracted wires, which read slews within 10% of
# sign-off (runs/flow_timing.rst).
export ECO_SLEW_MARGIN   = 10
# Longest wire that design repair leaves unbuffered, in um, at placement, after
# the tree and on global-route wires; empty for none. A detour in a crowded
# place makes a net up to four times as long, and the strongest buffer holds
# the limit over about 1.8 mm at the slow corner, so no net leaves placement
# over 500 um.
export REPAIR_MAX_WIRE   = 500
# the slew limit as the SDC sets it, for the ECO's own sizing, and the buffer
# that splits a net whose driver has no stronger size
export SLEW_LIMIT        = 0.75
export ECO_SPLIT_BUFFER  = sky130_fd_sc_hd__buf_8
export PORT_BUFFER       = sky130_fd_sc_hd__buf_4

# route
export MIN_CLOCK_ROUTING_LAYER = met3
export DIODE_CELL        = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN    = 30
export ANTENNA_ITERATIONS = 5

# final
export FILL_CELLS        = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export CELL_GDS          = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export SRAM_GDS          = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
export KLAYOUT_TECH      = $(PLATFORM_DIR)/$(PLATFORM).lyt
