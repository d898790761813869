# Timing ECO on the routed database, run by make flow-eco inside the flow's environment
#
# Reads 5_route_before_eco.odb, which the fill stage writes, and the parasitics that flow/eco_extract.tcl
# wrote for it in a session of its own. Repairs slew, capacitance, setup and hold at ss, tt and ff (the
# removal miss into the line reset synchronizer in shift was at tt on route6b), legalizes with every
# unchanged cell locked, routes the changed nets again with antenna rounds, puts the fill cells back
# and writes 5_route.odb and reports/.../eco.rpt.

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
define_corners slow typ fast
foreach {corner lib} {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95} {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$lib.lib
  read_liberty -corner $corner $sram
}
read_db $::env(RESULTS_DIR)/5_route_before_eco.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RTOH_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(RTOH_ROOT)/constraints/rtoh_flow.sdc
set_propagated_clock [all_clocks]
source $::env(RTOH_ROOT)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics
# The flow's own extraction (flow/eco_extract.tcl), or sign-off's where ECO_SPEF_DIR names a run's
# parasitics folder. Repair keeps them on every net that it leaves alone and estimates the nets that
# it changes from their placement: without a source set it fell back to wire-load models (EST-0027).
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach {corner own signoff} {slow 5_4_eco_slow ss_100C_1v60 typ 5_4_eco_typ tt_025C_1v80 fast 5_4_eco_fast ff_n40C_1v95} {
  set file [expr {$spef_dir ne "" ? "$spef_dir/$signoff.spef" : "$::env(RESULTS_DIR)/$own.spef"}]
  if {![file readable $file]} {
    error "rtoh eco: no parasitics for $corner in $file"
  }
  read_spef -corner $corner $file
  puts "rtoh eco: $corner parasitics from $file"
}
est::set_parasitics_src placement

proc slack_figures {} {
  set figures {}
  foreach corner {slow typ fast} {
    lappend figures [format "%s setup %.3f hold %.3f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return [join $figures ", "]
}
set report_lines {}
lappend report_lines "rtoh eco: slack before (ns): [slack_figures]"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns
set antennas_before [check_antennas]

# Cells before the repair, fill cells left out
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Unchanged cells are locked around legalization, so only new and resized cells move.
# No met1 room is reserved in this session: any left in the database goes, and the mark set here keeps
# the global route's hook from reserving it (flow/kit_room.tcl)
source $::env(RTOH_ROOT)/flow/kit_room.tcl
kit_room_release
# Padding and layer adjustments, as for the first global route (the database keeps its trunk rule)
source $::env(RTOH_ROOT)/flow/global_route_pre.tcl
global_route -start_incremental

# Slew and capacitance are repaired with a margin, because the rerouted nets are judged again on a
# fresh extraction
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their wires, so that the router lays them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name before_entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Untouched nets whose wires the detailed router would misread (DRT-1010 on route5r) are routed again too
source $::env(RTOH_ROOT)/flow/wire_misreads.tcl
set misreads [wire_misreads $block]
foreach net $misreads {
  odb::dbWire_destroy [$net getWire]
}
set added 0
set changed 0
set moves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
    lassign [lindex [dict get $before $name] 0] x y
    lassign [$inst getLocation] nx ny
    lappend moves [list $name [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]]
  }
}
lappend report_lines "rtoh eco: slack after repair, changed nets estimated (ns): [slack_figures]"
lappend report_lines "rtoh eco: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets to route again, and [llength $misreads] untouched nets whose wires the router would misread"
lappend report_lines "rtoh eco: largest moves of resized cells (um): [join [lrange [lsort -real -decreasing -index 1 $moves] 0 4] {, }]"
puts [join [lrange $report_lines end-1 end] \n]
# The incremental global route counts every untouched net's detailed wires as blockages, so its maze
# rounds cannot reach zero overflow: on route10 the stock 50 rounds took 18.6 minutes on one thread
# (trial eco1). With five rounds and the congestion allowed, the stage wrote its globally routed
# database under five minutes after it started, reading, repair and legalization included, and left
# 1,165 overflows on 1,992 nets to the detailed router, which sees the real tracks (trial eco2, ninth
# pass record).
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb

# Routing, then antenna rounds
# Rerouted long nets can break the antenna rule again, and each round costs a detailed route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RTOH_ROOT)/flow/route_args.tcl
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] $arguments]
# The trunk nets' wires are fixed around each route, and the stage stops if one changed. They cannot
# stay fixed through repair_antennas (ANT-0016), so the check after each route covers it too.
source $::env(RTOH_ROOT)/flow/trunk_wires.tcl
set trunk [trunk_wires_fix $block]
set route_start [clock seconds]
detailed_route {*}$route_args
trunk_wires_release $block $trunk
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
# Rounds as in the antenna stage (flow/route_antenna.tcl): three, then more while each lowers the count,
# up to six. Each repair routes the diodes' nets again in the incremental global route, which still
# counts the other nets' wires as blockages; without -allow_congestion it marks the new guides
# congested and the detailed router refuses them (DRT-0352 on trial eco2, ninth pass record).
set rounds 0
set previous -1
set count [check_antennas]
while {$count > 0 && $rounds < 6 && ($rounds < 3 || $count < $previous)} {
  incr rounds
  puts "rtoh eco: antenna round $rounds, $count nets over the ratio"
  repair_antennas -allow_congestion
  trunk_wires_fix $block
  detailed_route {*}$route_args
  trunk_wires_release $block $trunk
  set previous $count
  set count [check_antennas]
}
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
lappend report_lines [format "rtoh eco: %.1f min of detailed routing on %s threads, %d antenna rounds, antenna nets %d before and %d after" \
  [expr {([clock seconds] - $route_start) / 60.0}] $::env(NUM_CORES) $rounds $antennas_before $antennas_after]
if {![design_is_routed]} {
  error "rtoh eco: the design has unrouted nets"
}

# Fill cells and supplies
# The padding that flow/padding.tcl set for the global route reserves room beside the cells that the
# kit update will widen. The fill stage fills that room in a session without padding, and here the
# padding is cleared the same way, since check_placement otherwise counts each filler in that room as
# a padding failure (DPL-0033 on route10, 48 cells, ninth pass record).
dict for {sites masters} $padded {
  set_placement_padding -masters $masters -left 0 -right 0
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
set channel [open $::env(REPORTS_DIR)/eco.rpt w]
puts $channel [join $report_lines \n]
close $channel
puts [join $report_lines \n]
