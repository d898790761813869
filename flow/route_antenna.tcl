# Antenna rounds after the first detailed route, as a stage of their own (make -f flow/flow.mk
# flow-route-antenna), so that the first route is saved before them and a round can be restarted
# without routing the block again.
#
# Reads 5_2_route_first.odb, which the stock detailed-route step writes when SKIP_ANTENNA_REPAIR_POST_DRT
# is 1. While check_antennas finds violations it inserts diodes (repair_antennas) and routes again with
# the stock step's arguments, saving each round as 5_2_route_antenna_N.odb. It writes 5_2_route.odb for
# the fill step, and stops with an error when a net is left unrouted.

utl::set_metrics_stage "detailedroute_antenna__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source $::env(RTOH_ROOT)/flow/route_args.tcl
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

# Trunk nets
# On route6b the rounds' incremental routes broke the line clock's trunk nets, which carry the
# double-width rule, into pieces (seven opens at sign-off), while the first route had left them whole.
# Their wires are fixed during each round's route, and the stage stops if any of them changed.
# repair_antennas cannot work on a net with fixed wires (ANT-0016 on line_clk_spine_0), so they are
# fixed only around the route, and the check after it also catches a change by the repair.
source $::env(RTOH_ROOT)/flow/trunk_wires.tcl
set block [ord::get_db_block]
set trunk [trunk_wires_fix $block]
trunk_wires_release $block $trunk

# MAX_REPAIR_ANTENNAS_ITER_DRT bounds the rounds. On route9 each of its three rounds lowered the
# count of nets over the ratio (343, 27, 3, 1) and the one net left failed sign-off's antenna check, so
# the rounds go on past the bound for as long as each one lowers the count, up to twice the bound.
set rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? \
  $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 0}]
set limit [expr {2 * $rounds}]
set round 0
set previous -1
set count [check_antennas]
while {$count > 0 && $round < $limit && ($round < $rounds || $count < $previous)} {
  incr round
  puts "rtoh antenna round $round: $count nets over the ratio, bound $rounds, at most $limit while the count falls"
  repair_antennas
  trunk_wires_fix $block
  log_cmd detailed_route {*}$all_args
  trunk_wires_release $block $trunk
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_antenna_$round.odb
  set previous $count
  set count [check_antennas]
}
puts "rtoh antenna rounds: $round, $count nets over the ratio after them"
utl::metric_int "antenna_repair_rounds" $round

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
# The met1 room kept for the kit update's replacements goes, so that the frozen database and its views
# carry no obstruction (flow/kit_room.tcl)
source $::env(RTOH_ROOT)/flow/kit_room.tcl
kit_room_release
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
