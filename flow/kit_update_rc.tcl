# The kit update's layer RC against flow/set_rc.tcl with RTOH_KIT_UPDATE_RC=1
# Usage: KIT_LAYER_RC=layer_rc.tcl KIT_CHECK_DIR=folder openroad -exit flow/kit_update_rc.tcl

proc fail {text} {
  puts "FAIL layer rc: $text"
  exit 1
}

foreach name {KIT_LAYER_RC KIT_CHECK_DIR RTOH_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(KIT_LAYER_RC)]} {
  fail "cannot read $::env(KIT_LAYER_RC)"
}

# set_layer_rc needs a linked design, so an empty one is made
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_liberty $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set netlist $::env(KIT_CHECK_DIR)/rc_check.v
set channel [open $netlist w]
puts $channel "module rc_check (); endmodule"
close $channel
read_verilog $netlist
link_design rc_check

set tech [[ord::get_db] getTech]
proc figures {} {
  set scene [sta::cmd_scene]
  set result {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set result [$layer getName] [list [est::layer_capacitance $layer $scene] [est::layer_resistance $layer $scene]]
    }
  }
  dict set result "signal wire" [list [est::wire_signal_capacitance $scene] [est::wire_signal_resistance $scene]]
  dict set result "clock wire" [list [est::wire_clk_capacitance $scene] [est::wire_clk_resistance $scene]]
  return $result
}

# The file under check comes first, so that a layer it leaves out reads zero. set_rc.tcl sets
# variables of its own at this level, so the figures are kept under other names.
source $::env(KIT_LAYER_RC)
set kit_figures [figures]
source $platform/setRC.tcl
set platform_figures [figures]
set ::env(RTOH_WIRE_CAP_SCALE) 1.0
set ::env(RTOH_CLOCK_CAP_SCALE) 1.0
set ::env(RTOH_KIT_UPDATE_RC) 1
source $::env(RTOH_ROOT)/flow/set_rc.tcl
set flow_figures [figures]

set differ {}
dict for {name values} $flow_figures {
  lassign $values flow_cap flow_res
  lassign [dict get $kit_figures $name] cap res
  set platform_cap [lindex [dict get $platform_figures $name] 0]
  set ratio [expr {$platform_cap > 0 ? $cap / $platform_cap : 0.0}]
  puts [format "layer rc: %-11s capacitance x%.4f of the platform's, %s" $name $ratio \
    [expr {abs($cap - $flow_cap) <= 1e-6 * abs($flow_cap) && abs($res - $flow_res) <= 1e-6 * abs($flow_res)
      ? "as set_rc.tcl" : "set_rc.tcl gives x[format %.4f [expr {$platform_cap > 0 ? $flow_cap / $platform_cap : 0.0}]]"}]]
  if {abs($cap - $flow_cap) > 1e-6 * abs($flow_cap) || abs($res - $flow_res) > 1e-6 * abs($flow_res)} {
    lappend differ $name
  }
}
if {[llength $differ]} {
  fail "[join $differ {, }] [expr {[llength $differ] == 1 ? "differs" : "differ"}] from flow/set_rc.tcl with RTOH_KIT_UPDATE_RC=1"
}
puts "PASS layer rc: [dict size $flow_figures] layers and wires as flow/set_rc.tcl with RTOH_KIT_UPDATE_RC=1"
