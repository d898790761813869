# The detailed router's misread wires (flow/wire_misreads.tcl) in MISREADS_DEF, failing when there is one

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_def $::env(MISREADS_DEF)
source $::env(RTOH_ROOT)/flow/wire_misreads.tcl
set nets [lmap net [wire_misreads [ord::get_db_block]] {$net getName}]
puts "wire misreads: [llength $nets] nets: [join $nets {, }]"
if {[llength $nets]} {
  exit 1
}
