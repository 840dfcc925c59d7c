# setup and design-rule reports of a placed stage in one mode

source $::env(FLOW_DIR_SCRIPTS)/load.tcl
read_stage $::env(TIMING_STAGE)
read_constraints $::env(TIMING_SDC)

estimate_parasitics -placement

set report $stage_dir/$::env(TIMING_MODE)
report_checks -path_delay max -sort_by_slack -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -digits 3 > $report.endpoints.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report.drv.rpt
report_clock_min_period > $report.period.rpt

# paths between the two clocks, with the clock-pin skew in their uncertainty
file delete -force $report.crossing.rpt
set clocks [get_clocks {core_clk axi_clk}]
if {[llength $clocks] == 2} {
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach delay {max min} {
      report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded \
        -digits 3 >> $report.crossing.rpt
    }
  }
}

puts "timing $::env(TIMING_STAGE) $::env(TIMING_MODE):"
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3
