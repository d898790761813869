# Kit update by ECO on the frozen routed database (make kit-eco), after the flow's own flow/eco.tcl

foreach name {KIT_UPDATE KIT_FROZEN_DB KIT_ECO_PARASITICS KIT_ECO_ROUTE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rtoh kit eco: $name is not set"
  }
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
define_corners slow typ fast
foreach {corner lib} {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95} {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$lib.lib
  read_liberty -corner $corner $sram
}
read_db $::env(KIT_FROZEN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(RTOH_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(RTOH_ROOT)/constraints/rtoh_flow.sdc
set_propagated_clock [all_clocks]

# Wire model
# The kit update's layer RC, with the flow's scales on top as flow/set_rc.tcl applies them to the
# platform's (signal wires by RTOH_WIRE_CAP_SCALE, clock wires by RTOH_CLOCK_CAP_SCALE). make kit-update
# has checked that the file is the platform's with the update's factors.
set scale $::env(RTOH_WIRE_CAP_SCALE)
set clock_scale [expr {[info exists ::env(RTOH_CLOCK_CAP_SCALE)] && $::env(RTOH_CLOCK_CAP_SCALE) ne "" ?
  $::env(RTOH_CLOCK_CAP_SCALE) : 1.0}]
set channel [open $::env(KIT_UPDATE)/layer_rc.tcl]
set layer_rc {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)$} $line -> layer cap res]} {
    set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $res
    dict set layer_rc $layer [list $cap $res]
  } elseif {[regexp {^set_layer_rc -via \S+ -resistance \S+$} $line] || [regexp {^set_wire_rc -signal -layer \S+$} $line]} {
    eval $line
  } elseif {[regexp {^set_wire_rc -clock -layer (\S+)$} $line -> layer]} {
    lassign [dict get $layer_rc $layer] cap res
    set_wire_rc -clock -resistance $res -capacitance [expr {$cap * $clock_scale}]
  } elseif {$line ne "" && [string index $line 0] ne "#"} {
    error "rtoh kit eco: line of layer_rc.tcl not understood: $line"
  }
}
close $channel
if {[dict size $layer_rc] != 6} {
  error "rtoh kit eco: layer_rc.tcl set [dict size $layer_rc] layers, not 6"
}
puts "rtoh kit eco: the kit update's layer RC, signal wires scaled by $scale and clock wires by $clock_scale"

# Parasitics
# With spef, every net keeps the parasitics that flow/kit_update_extract.tcl gave its frozen route, the
# swapped cells' nets among them, and repair estimates only the nets that it changes. With placement,
# for a database without detailed routes, every net is estimated.
if {$::env(KIT_ECO_PARASITICS) eq "spef"} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_0_kit_before_$corner.spef
  }
  est::set_parasitics_src placement
} elseif {$::env(KIT_ECO_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  error "rtoh kit eco: KIT_ECO_PARASITICS is $::env(KIT_ECO_PARASITICS), not spef or placement"
}

proc slack_figures {} {
  set figures {}
  foreach corner {slow typ fast} {
    lappend figures [format "%s setup %.3f hold %.3f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  return "[join $figures {, }]; [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
set report_lines {}
lappend report_lines "rtoh kit eco: started from $::env(KIT_FROZEN_DB), parasitics $::env(KIT_ECO_PARASITICS)"
lappend report_lines "rtoh kit eco: slack before (ns): [slack_figures]"
puts [lindex $report_lines end]

# Masters
proc read_masters {path words} {
  set rows {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != $words} {
      error "rtoh kit eco: [file tail $path]: $line"
    }
    foreach name $fields {
      if {[$::db findMaster $name] eq "NULL"} {
        error "rtoh kit eco: [file tail $path] names $name, which no library holds"
      }
    }
    lappend rows $fields
  }
  close $channel
  if {![llength $rows]} {
    error "rtoh kit eco: [file tail $path] names no cell"
  }
  return $rows
}
set banned [concat {*}[read_masters $::env(KIT_UPDATE)/banned_masters.txt 1]]
set replacements [concat {*}[read_masters $::env(KIT_UPDATE)/replacements.txt 2]]
foreach name $banned {
  if {![dict exists $replacements $name]} {
    error "rtoh kit eco: $name has no replacement"
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# Fill cells and metal fill come out, and go back after the route
remove_fillers
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "rtoh kit eco: $fills metal fill shapes removed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# No met1 room is reserved in this session: any left in the database goes, and the mark set here keeps
# the global route's hook from reserving it (flow/kit_room.tcl)
source $::env(RTOH_ROOT)/flow/kit_room.tcl
kit_room_release
# Padding and layer adjustments as for the first global route (the database keeps its trunk rule),
# then the incremental session, so that the router sees every swapped, resized, moved and added cell
source $::env(RTOH_ROOT)/flow/global_route_pre.tcl
global_route -start_incremental

# Swaps
# swapMaster keeps the cell's origin, which lies on the right edge of a cell mirrored in y (MY, R180),
# so the wider replacement would grow to the left. The lower left corner is put back, and every
# replacement grows to the right, into the room that the placement left there.
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $replacements $name]} {
    set location [$inst getLocation]
    if {![$inst swapMaster [$db findMaster [dict get $replacements $name]]]} {
      error "rtoh kit eco: [$inst getName] could not take [dict get $replacements $name]"
    }
    $inst setLocation {*}$location
    dict incr swapped $name
  }
}
# Estimates made before the swaps are out of date on the swapped cells' nets, and repair stops on
# them (EST-0104). Extracted parasitics stay valid, since a replacement has the same pins.
if {$::env(KIT_ECO_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}
set swap_total 0
dict for {name count} $swapped {
  incr swap_total $count
  lappend report_lines "rtoh kit eco: swapped $count $name for [dict get $replacements $name]"
}
lappend report_lines "rtoh kit eco: swapped $swap_total instances of [dict size $swapped] banned masters in place"
lappend report_lines "rtoh kit eco: slack after the swaps (ns): [slack_figures]"
puts [join [lrange $report_lines end-1 end] \n]

# Repair
# Slew and capacitance are repaired with a margin, because the rerouted nets are judged again on a
# fresh extraction. Removing a buffer stopped with GRT-0703 in a trial, where the router had no route
# for the merged net, and it would take frozen cells away, so setup repair does not unbuffer.
repair_design -slew_margin 15 -cap_margin 15
# Then the repairs of flow/kit_eco_fixes.tcl: slew pins over 85% of the limit that the resizer left,
# on the extraction where the net keeps its frozen route, split at their longest segment (from 100 um)
# or driven harder; drivers of size 1 and 2 on the nets that lose their wires when over 60%; and,
# after setup repair, two clock buffers ahead of the endpoint registers that it left under 0.25 ns,
# with slew and setup repair again on what those steps changed. Setup is repaired to 0.05 ns as before:
# at 0.2 ns (eco17) the repair resized cells in the dense read-back logic, whose nets then came back
# from the incremental route with detours of up to 0.2 pF, and setup fell to -1.735 ns.
source $::env(RTOH_ROOT)/flow/kit_eco_fixes.tcl
kit_fix::read_slew_limit
set families [kit_fix::families $db [concat $::env(DONT_USE_CELLS) $banned]]
lassign [kit_fix::slew_repair $block $families 0.85 100] slew_split slew_resized slew_left
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
set touched_resized [kit_fix::touched_drivers $block $families $rerouted 0.6]
lappend report_lines "rtoh kit eco: slew repair of flow/kit_eco_fixes.tcl: $slew_split nets split at their longest\
 segment, $slew_resized drivers resized, [llength $slew_left] nets left ([join [lrange $slew_left 0 9] {, }]);\
 $touched_resized drivers of nets to be routed again resized"
puts [lindex $report_lines end]
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer"
lassign [kit_fix::useful_skew $block slow 0.25 1.0 0.5] skew_groups skew_registers
# Right after the clock buffers went in, the timer's worst slack read -13.1 ns at ss on eco17, and on
# eco18 still after this repair_design, while report_checks in a scratch session found no path below
# -1 ns and the setup repair that follows found no violation (RSZ-0098). The figure in this line is
# that reading; the one after the repairs below is the stage's.
repair_design -slew_margin 15 -cap_margin 15
lappend report_lines "rtoh kit eco: useful skew: $skew_groups pairs of clock buffers ahead of $skew_registers endpoint\
 registers; slack after slew repair again (ns): [slack_figures]"
puts [lindex $report_lines end]
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.1

# Legalization
# Every unchanged cell is locked, so only swapped, resized and added cells can move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set repaired [slack_figures]

# Changes against the frozen database, and the nets whose wires go
set counts [dict create swapped_moved 0 resized 0 resized_moved 0 moved 0 added 0 removed 0 kept 0]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before $name]} {
    dict incr counts added
  } elseif {[dict get $before $name] eq $now} {
    dict incr counts kept
    continue
  } else {
    lassign [dict get $before $name] location orient master
    if {[dict exists $replacements $master]} {
      if {[list $location $orient] ne [lrange $now 0 1]} {
        dict incr counts swapped_moved
      }
    } elseif {$master ne [lindex $now 2]} {
      dict incr counts resized
      if {[list $location $orient] ne [lrange $now 0 1]} {
        dict incr counts resized_moved
      }
    } else {
      dict incr counts moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Untouched nets whose wires the detailed router would misread (DRT-1010, flow/wire_misreads.tcl) are
# routed again too
source $::env(RTOH_ROOT)/flow/wire_misreads.tcl
set misreads [wire_misreads $block]
foreach net $misreads {
  odb::dbWire_destroy [$net getWire]
}
lappend report_lines "rtoh kit eco: [dict get $counts swapped_moved] swapped cells moved by legalization,\
 [dict get $counts resized] other cells resized ([dict get $counts resized_moved] of them moved),\
 [dict get $counts moved] moved, [dict get $counts added] added, [dict get $counts removed] removed,\
 [dict get $counts kept] unchanged"
lappend report_lines "rtoh kit eco: [dict size $touched] nets to route again, and [llength $misreads] untouched nets\
 whose wires the router would misread"
lappend report_lines "rtoh kit eco: slack after repair, changed nets estimated (ns): $repaired"
puts [join [lrange $report_lines end-2 end] \n]

# The incremental global route counts every untouched net's wires as blockages. Run to its end with 50
# maze rounds on route10, it took 22 minutes and ripped up untouched nets that crossed its overflow, two
# of the line clock's trunk nets among them, which lost their wires and their double width (GRT-0273;
# runs, tenth pass record). As in the post-route ECO (flow/eco.tcl), it now stops after five rounds with
# the congestion allowed, so that only the touched nets are routed again.
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/kit_eco_congestion.rpt
write_db $::env(RESULTS_DIR)/5_3_kit_eco_unrouted.odb

# The incremental global route routes a net again only when its pins moved across the grid, and the
# others keep their guides from the frozen route. A net left with neither wires nor guides would stay
# open, so the stage stops on one.
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getSigType] in {SIGNAL CLOCK}
      && [$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "rtoh kit eco: [llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 9]"
}

proc write_report {lines} {
  set channel [open $::env(REPORTS_DIR)/kit_eco.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
if {$::env(KIT_ECO_ROUTE) ne "1"} {
  lappend report_lines "rtoh kit eco: stopped before the detailed route (KIT_ECO_ROUTE=$::env(KIT_ECO_ROUTE)),\
 5_3_kit_eco_unrouted.odb written"
  write_report $report_lines
  exit
}

# Routing, then antenna rounds
# The trunk nets' wires are fixed around each route, and the stage stops if one changed. They cannot
# stay fixed through repair_antennas (ANT-0016), so the check after each route covers it too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RTOH_ROOT)/flow/route_args.tcl
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/kit_eco_route_drc.rpt] $arguments]
source $::env(RTOH_ROOT)/flow/trunk_wires.tcl
set trunk [trunk_wires_fix $block]
set route_start [clock seconds]
detailed_route {*}$route_args
trunk_wires_release $block $trunk
write_db $::env(RESULTS_DIR)/5_3_kit_eco_routed.odb
# Rounds as in the antenna stage (flow/route_antenna.tcl): three, then more while each lowers the count,
# up to six. repair_antennas routes the diodes' nets in the incremental global route, which marks their
# guides congested unless it is given -allow_congestion, and the detailed router refuses congested
# guides (DRT-0352 on trial eco2, ninth pass record).
set rounds 0
set previous -1
set count [check_antennas]
while {$count > 0 && $rounds < 6 && ($rounds < 3 || $count < $previous)} {
  incr rounds
  puts "rtoh kit eco: antenna round $rounds, $count nets over the ratio"
  repair_antennas -allow_congestion
  trunk_wires_fix $block
  detailed_route {*}$route_args
  trunk_wires_release $block $trunk
  set previous $count
  set count [check_antennas]
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/kit_eco_antennas.log]
lappend report_lines [format "rtoh kit eco: %.1f min of detailed routing on %s threads, %d antenna rounds, %d antenna nets left" \
  [expr {([clock seconds] - $route_start) / 60.0}] $::env(NUM_CORES) $rounds $antennas]
if {![design_is_routed]} {
  error "rtoh kit eco: the design has unrouted nets"
}

# Fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
if {$left} {
  error "rtoh kit eco: $left instances of banned masters after the ECO"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_report $report_lines
