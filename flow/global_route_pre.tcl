# Before global routing: padding, layer adjustments and the line clock's trunk rule

source $::env(RTOH_ROOT)/flow/padding.tcl

# Met1 obstructions where the kit update's replacements will carry met1 (flow/kit_room.tcl)
source $::env(RTOH_ROOT)/flow/kit_room.tcl
kit_room_reserve

# Layer adjustments
# They are set here and not in FASTROUTE_TCL, because the placer reads that file too and would inflate
# every cell by them. At 0.45, 0.35, 0.1 and 0.1 the middle band overflowed by over 160,000 tracks
# and did not improve over ten iterations, so met1 and met2 keep more of their tracks.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
# The strip where the line clock's spine carries the B2 accumulator's clock gates and their first
# buffers is where every detailed route has left its last markers: at iteration 5, 765 of route10's 939
# lay within x and y 1,000 to 1,400 um, and 12,413 of route11's 12,529 within x 950 to 1,450 and y 1,050
# to 1,550 um, 90% of them within x 1,144 to 1,256 and y 1,195 to 1,414 um (runs, ninth and tenth pass
# records). Route11's route there stalled near 13,000 violations. The global route keeps more of that
# strip's tracks free, so that nets that only pass through it go round it.
foreach {layer adjustment} {met1 0.4 met2 0.4 met3 0.3 met4 0.3} {
  set_global_routing_region_adjustment {1100 1150 1320 1480} -layer $layer -adjustment $adjustment
}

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
