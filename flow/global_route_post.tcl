# After global routing: antenna repair, with the gate areas of the SRAM LEF copy

# A margin of 30% left one net here on route5, and the first detailed route then broke the rule on
# 520 nets (672 pins): its wires on a net's layer were a median 1.31 times the limit and 2.31 times at
# the 90th percentile. The margin lowers the limit that the guides are held to, so at 60% a net is
# protected unless its routed ratio grows to more than 2.5 times its guides' ratio, and the antenna
# round after the first route takes the rest.
repair_antennas -iterations 5 -ratio_margin 60
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Kit update what-if
# The same routes with the kit update's wire capacitance show the margin that the frozen design keeps
# for the ECO. The flow's own model is set again before the database is written.
proc report_slack {title} {
  puts "== $title"
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay max -format slack_only -digits 3
    report_checks -scenes $corner -path_delay min -format slack_only -digits 3
  }
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
}

set whatif $::env(REPORTS_DIR)/grt_kit_update.rpt
sta::redirect_file_begin $whatif
estimate_parasitics -global_routing
report_slack "flow wire model"
set ::env(RTOH_KIT_UPDATE_RC) 1
source $::env(RTOH_ROOT)/flow/set_rc.tcl
estimate_parasitics -global_routing
report_slack "kit update wire model"
sta::redirect_file_end
set ::env(RTOH_KIT_UPDATE_RC) 0
source $::env(RTOH_ROOT)/flow/set_rc.tcl
estimate_parasitics -global_routing
puts "rtoh route: kit update what-if in $whatif"
