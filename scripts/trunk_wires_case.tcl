# The trunk-wire guard of the antenna stage on a small case: TRUNK_DEF is read, the trunk nets are
# fixed, TRUNK_ROUTE (optional) stands in for the route, and the guard then judges the wires.

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_def $::env(TRUNK_DEF)
source $::env(RTOH_ROOT)/flow/trunk_wires.tcl
set block [ord::get_db_block]
set trunk [trunk_wires_fix $block]
if {[info exists ::env(TRUNK_ROUTE)] && $::env(TRUNK_ROUTE) ne ""} {
  source $::env(TRUNK_ROUTE)
}
if {[catch {trunk_wires_release $block $trunk} message]} {
  puts "FAIL $message"
  exit 1
}
puts "PASS trunk wires"
