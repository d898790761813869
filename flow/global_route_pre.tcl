# Before global routing: padding, layer adjustments and the line clock's trunk rule

source $::env(RTOH_ROOT)/flow/padding.tcl

# Met1 obstructions where the kit update's replacements will carry met1 (flow/kit_room.tcl). In the
# first global route only, before the room is reserved, the densest bins are spread (flow/spread.tcl);
# the ECOs and the slew stage source this hook on databases that already have the room.
source $::env(RTOH_ROOT)/flow/kit_room.tcl
if {[kit_room::state [ord::get_db_block]] eq ""} {
  source $::env(RTOH_ROOT)/flow/spread.tcl
  set master_padding {}
  dict for {sites masters} $padded {
    foreach master $masters {
      dict set master_padding $master $sites
    }
  }
  rtoh_spread $master_padding
}
kit_room_reserve

# Layer adjustments
# They are set here and not in FASTROUTE_TCL, because the placer reads that file too and would inflate
# every cell by them. At 0.45, 0.35, 0.1 and 0.1 the middle band overflowed by over 160,000 tracks
# and did not improve over ten iterations, so met1 and met2 keep more of their tracks.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Trunk rule
# Only the spine and express chain of the line clock get double width and spacing on met3 and met4.
# With the rule on every clock net that drives only buffers, the long nets from the clock gates' buffers
# to their leaves, which all start beside the gates, took three tracks each and overflowed there. The
# tree is built without rules because repair on clock nets that carry one can stop with GRT-0183, so
# the rule comes in here, after repair.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
}
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^line_clk_(spine|express)_\d+$} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
puts "rtoh route: $trunk clock trunk nets at double width and spacing"
