# Parasitics of the routed database for the post-route ECO, run by make flow-eco in a session of its
# own inside the flow's environment
#
# An extraction in the same session as a detailed route left the router's first iteration at 1.77
# million violations on route5r in the kit-update trials, and on the flow's gcd example at 1,481 where
# the same steps without it had 278. The ECO (flow/eco.tcl) therefore reads these files.
#
# Each corner uses the kit's rules as sign-off extracts them: max RC at ss, nominal at tt, min at ff.

read_db $::env(RESULTS_DIR)/5_route_before_eco.odb
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max typ nom fast min} {
  set start [clock seconds]
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  puts "rtoh eco extract: $corner with the $rc rules in [expr {[clock seconds] - $start}] s"
}
