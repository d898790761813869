# Timing ECO on the routed database, run by make flow-eco inside the flow's environment

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $::env(RESULTS_DIR)/5_route_before_eco.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RTOH_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(RTOH_ROOT)/constraints/rtoh_flow.sdc
set_propagated_clock [all_clocks]
source $::env(RTOH_ROOT)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics
# Sign-off's own extraction is read where a run has left it, so that the repair sees the same delays.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file readable $spef_dir/ss_100C_1v60.spef] && [file readable $spef_dir/ff_n40C_1v95.spef]} {
  read_spef -corner slow $spef_dir/ss_100C_1v60.spef
  read_spef -corner fast $spef_dir/ff_n40C_1v95.spef
  puts "rtoh eco: parasitics from $spef_dir"
} else {
  # The kit's rules for each corner, as sign-off extracts them: max RC at ss, min RC at ff
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  define_process_corner -ext_model_index 0 X
  foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
  puts "rtoh eco: parasitics extracted here with the kit's max and min rules"
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the repair, fill cells left out
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Unchanged cells are locked around legalization, so only new and resized cells move.
# Padding, layer adjustments and the trunk rule, as for the first global route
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
puts "rtoh eco: [dict size $touched] nets to route again, $removed cells removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb

# Routing, then antenna rounds
# Rerouted long nets can break the antenna rule again, and each round costs a detailed route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RTOH_ROOT)/flow/route_args.tcl
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] $arguments]
source $::env(RTOH_ROOT)/flow/trunk_wires.tcl
set trunk [trunk_wires_fix $block]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
trunk_wires_release $block $trunk

# Fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
