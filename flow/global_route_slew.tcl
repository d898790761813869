# Slew and capacitance after the global-route diodes, a stage of its own after the global route
#
# Reads 5_1_grt_diodes.odb, which the global-route stage writes after its antenna hook
# (flow/global_route_post.tcl), and writes 5_1_grt.odb for the detailed route.
#
# The flow's own repair at global route runs before the antenna repair, whose diodes then load long
# nets: on route10, 437 of sign-off's 579 slew pins at ss were diodes, on nets driven by buf_2 or inv_2
# with 22 to 41 diodes each, and the worst pin was the output north_rei_valid, whose port buffer sat
# 2.1 mm from its pin (runs, ninth pass record). Here, with the diodes in place:
#
# 1. Output buffers that the placement left more than 300 um from their pins move next to them, so
#    that the long wire lies on the inside net, which repair can buffer. repair_design leaves a net
#    that drives a port as it is.
# 2. repair_design with margins, inside an incremental global route as the stock step runs it. On
#    route10's global-route database, sign-off's slews were 0.89 times the global-route estimate on
#    average over the 482 pins that both flagged, over 1.11 times on 8 of them and over 1.18 times on
#    one (1.32). A 30% slew margin left no pin over but resized 4,636 cells and added 892, and route11's
#    detailed route then stalled near 13,000 violations in the clock-gate strip; 15% covers all but
#    one of those pins for 1,398 cells resized and 180 buffers, and 10% 822 and 112 (trials grtx, m10
#    and m15, tenth pass record). A margin of 0 left 5 pins and missed most of sign-off's. On route14,
#    whose route had room (no bin above 85% after placement), sign-off still found 4 pins over at 15%,
#    on wire buffers of long chains and on the input of the output buffer of north_rei_count[1], at
#    1.001 to 1.056 times the limit, so their slew was at least 1.18 to 1.24 times the estimate that
#    the repair had held to 0.85 of the limit. The margin is now 25%, which covers 1.33 times
#    (runs, twelfth pass record).
# 3. Setup repair at the flow's margin, then hold repair at the flow's. At 25% the slew repair put
#    wire buffers on the register read-back paths, whose slack on the estimate fell from +0.031 to
#    -0.048 ns (u_regs.u_line.read_data[23]; route14's sign-off read +0.014 ns on read_data[22] after
#    +0.031 ns here, with no setup repair in this stage). Hold repair follows, since faster drivers
#    shortened hold paths (the worst hold fell from 0.16 to 0.08 ns in the trial grtx).
# 4. A second round of the same, which sees the moved buffers' inside nets on their new routes: in the
#    trial the first round left 9 pins over, all on the nets into three east-edge buffers that moved.
#
# It runs in a session of its own because in the global-route stage's session, after repair_antennas,
# repair_design stopped with EST-0104 (inconsistent parasitics state) on route11's first run, as it had
# in route7's trials; read from the database in a new session, the same steps ran through (trial grtx).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_diodes.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# Padding and layer adjustments, as in the global-route stage
source $::env(RTOH_ROOT)/flow/global_route_pre.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_slew_before.rpt
global_route -start_incremental

# 1. Output buffers beside their pins
set moved {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    continue
  }
  set pin [[lindex $pins 0] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [lindex $drivers 0]
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
  if {$distance <= 300 * $units} {
    continue
  }
  # The nearest point of the core to the pin, less the cell's own size
  set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
  lappend moved [format "%s (%s, %.0f um)" [$inst getName] [$bterm getName] [expr {double($distance) / $units}]]
}
puts "rtoh route: [llength $moved] output buffers moved beside their pins: [join $moved {, }]"

# 2. and 3. Repair with the diodes in place
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_slew_after.rpt
foreach stage {before after} {
  set count 0
  set channel [open $::env(REPORTS_DIR)/grt_slew_$stage.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $channel
  puts "rtoh route: $count slew and capacitance pins over their limits $stage the repair after the diodes"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# 5. The trunk rule, after the last incremental global route (flow/trunk_rule.tcl)
source $::env(RTOH_ROOT)/flow/trunk_rule.tcl
trunk_rule_assign

write_db $::env(RESULTS_DIR)/5_1_grt.odb
