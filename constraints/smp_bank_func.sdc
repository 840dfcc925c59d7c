# smp_bank functional mode

# core_clk
set core_period 12.121
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.364 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk
# The divider sits outside the block and its output enters on a pin of its
# own, so the clock is declared at that pin as core_clk divided by two with
# rising edges aligned. Paths between the domains are then timed as ordinary
# one-core-cycle paths.
set axi_period [expr {2 * $core_period}]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 0.728 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# between the clocks
# The two clock pins can be up to 0.15 ns apart at any corner, and the timer
# sees no common path that would bound it, so paths between the domains carry
# that much more uncertainty for setup and hold. An inter-clock value replaces
# the capture clock's own, so each one below is that value plus the skew.
set pin_skew 0.15
set_clock_uncertainty -setup [expr {0.728 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {0.364 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]

# test pins
# Functional use holds both low: the reset synchronizers are in the path,
# the clock gates follow their enables and every scan flop takes its data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {sym_valid sym_call[*] sym_i[*] sym_q[*]}]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# frame port, west
set frame_inputs [get_ports {frame_valid frame_call[*] frame_bits[*]}]
set_input_delay {*}$core_outside -max 4.8 $frame_inputs
set_input_delay {*}$core_outside -min 0 $frame_inputs
set_output_delay {*}$core_outside -max 4.8 [get_ports frame_ready]
set_output_delay {*}$core_outside -min 0 [get_ports frame_ready]

# symbol port, east
set sym_outputs [get_ports {sym_valid sym_call[*] sym_i[*] sym_q[*]}]
set_input_delay {*}$core_outside -max 6.0 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 6.0 $sym_outputs
set_output_delay {*}$core_outside -min 0 $sym_outputs

# AXI4-Lite, south
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 10.9 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 10.9 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan ports
# They carry only test data, but once the chains are stitched the last flop of
# each chain drives scan_out in this mode too. They get the shift mode's share
# of 40% of the period so that no port is left untimed.
set scan_share [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_share [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# core_rst_n and axi_rst_n are asynchronous to both clocks and enter only the
# first stage of their synchronizers (five stages for core_rst_n, two for
# axi_rst_n). Each is bounded to one period
# of its own clock, so that a reset reaches its synchronizer by the next edge.
# The zero input delay only gives the timer a clock to start from, and the
# bound replaces it. A pin that can change at any time has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] $axi_period
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# slew
# The SRAM view limits address and mask transitions to 0.04 ns, which no cell
# meets at the slow corner. The layout reads a copy of the view without that
# limit, where those pins fall back to the view's default of 0.5 ns. The timer
# takes a slew limit only for the whole design, so 0.75 ns holds every net
# here, the SRAM pins included, with 0.25 ns to spare over what the layout
# aims at on them.
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays carry 10% and its setup
# check is made 10% longer.
set sram_view [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_view
set_timing_derate -late -cell_delay 1.10 $sram_view
set_timing_derate -late -cell_check 1.10 $sram_view
