# Extraction with the kit update's rules and the slack it gives (make kit-eco), in a session of its own
# Usage: KIT_EXTRACT_DB=database KIT_EXTRACT_NAME=name, for RESULTS_DIR/name_{slow,typ,fast}.spef and
#        REPORTS_DIR/name.rpt

foreach name {KIT_EXTRACT_DB KIT_EXTRACT_NAME KIT_UPDATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rtoh kit extract: $name is not set"
  }
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
define_corners slow typ fast
foreach {corner lib} {slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95} {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$lib.lib
  read_liberty -corner $corner $sram
}
read_db $::env(KIT_EXTRACT_DB)
set block [ord::get_db_block]

# Extraction
# The ECO routes in another session, because an extraction in the same session as a detailed route left
# the router with far more violations (flow/eco_extract.tcl).
set name $::env(KIT_EXTRACT_NAME)
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max typ nom fast min} {
  set start [clock seconds]
  extract_parasitics -ext_model_file $::env(KIT_UPDATE)/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(RESULTS_DIR)/${name}_$corner.spef
  puts "rtoh kit extract: $corner with the kit update's $rc rules in [expr {[clock seconds] - $start}] s"
}

# Timing on those parasitics, with the flow's constraints as the post-route ECO reads them
set ::clock_tree_built 1
source $::env(RTOH_ROOT)/flow/strict_sdc.tcl
read_sdc $::env(RTOH_ROOT)/constraints/rtoh_flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
}

set lines {}
foreach corner {slow typ fast} {
  lappend lines [format "rtoh kit eco: %s %s setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $name $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
lappend lines [format "rtoh kit eco: %s %d setup and %d hold endpoints violated, %d slew and %d capacitance violations" \
  $name [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set channel [open $::env(REPORTS_DIR)/$name.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
