# smp_bank scan shift mode

# clocks
# Both clock pins are driven by the tester at 25 MHz with the same waveform,
# so the chains that pass between the trees through lockup latches are timed
# as one synchronous system.
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# between the clocks
# The two clock pins can be up to 0.15 ns apart, as in functional use, and
# hold across a lockup latch is where that matters. An inter-clock value
# replaces the capture clock's own, so each one below is that value plus the
# skew.
set pin_skew 0.15
set_clock_uncertainty -setup [expr {1.2 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {1.2 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]

# test pins
# Shift holds test_mode and scan_en high, so every flop takes its scan input
# and every clock gate is open. Both resets are held inactive by the tester,
# which in test mode keeps every asynchronous clear released.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {sym_valid sym_call[*] sym_i[*] sym_q[*]}]

# port budgets, 40% of the shift period
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set port_share [expr {0.4 * $shift_period}]

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $port_share $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $port_share $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set core_inputs [get_ports {frame_valid frame_call[*] frame_bits[*] sym_ready scan_in[*] test_mode scan_en core_rst_n axi_rst_n}]
set core_outputs [get_ports {frame_ready sym_valid sym_call[*] sym_i[*] sym_q[*] scan_out[*]}]
set_input_delay {*}$core_outside -max $port_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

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
