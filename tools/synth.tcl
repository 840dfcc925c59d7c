# Synthesis of smp_bank with gatesyn, run by tools/tools.mk

set out $env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $env(SYNTH_THREADS)

# libraries
# The slow corner comes first and sets the units. The SRAM's view is the
# run-time copy without the 0.04 ns transition limit on its pins.
# Synthesis stays off probe cells (metal on every layer), the lpflow cells
# (they need supplies that this block lacks) and the spare-cell macro. Delay
# cells are left to hold repair in layout. Scan and enable flops are left out
# so that every flop is a plain one with a direct scan twin for the scan step.
set dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
}
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $dont_use
read_lef $env(SYNTH_LEFS)

# design
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters $env(SYNTH_SOURCES)

# registers
# Every register of the RTL keeps its name and its polarity, and equal or
# constant ones are not merged, so the sign-off check that pairs registers
# with the RTL and the reset check find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Some choices are steered by registers without a reset, where the RTL still
# knows the result because both arms agree. Gates built from such a choice
# give x in a four-state netlist simulation after reset (s_axi_bresp among
# others), so those choices are rebuilt as the RTL reads them.
set_design_rules -needed_arms

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The clock gates are instantiated by the RTL and must survive even where an
# enable turns out constant, since the scan step relies on their test enable.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# build
# SYNTH_GOAL, when set, names the goal (area for the outline trials).
set goal {}
if {[info exists env(SYNTH_GOAL)] && $env(SYNTH_GOAL) ne ""} {
    set goal [list -goal $env(SYNTH_GOAL)]
}
synthesize -effort high {*}$goal -stages $out/stages -removed $out/reports/removed.txt

# reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_check_types > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv

# netlist
write_netlist -flat $out/$env(SYNTH_TOP).v
