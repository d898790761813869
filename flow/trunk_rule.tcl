# Double width and spacing for the line clock's trunk
#
# Only the spine and express chain of the line clock get double width and spacing on met3 and met4.
# With the rule on every clock net that drives only buffers, the long nets from the clock gates' buffers
# to their leaves, which all start beside the gates, took three tracks each and overflowed there. The
# tree is built without rules because repair on clock nets that carry one can stop with GRT-0183, and
# for the same reason the rule comes in only after the flow's last incremental global route, at the end
# of the slew stage (flow/global_route_slew.tcl): set before the first global route, it stopped the
# global-route stage's incremental route after timing repair with GRT-0183 (heap underflow during 3D
# maze routing) on line_clk_express_4 (run route13, eleventh pass record), a limit of the global
# router's maze step with rules wider than a track. The detailed router honours the rule from the
# database, inside the guides that the global route gave the trunk at single width.

proc trunk_rule_assign {} {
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
  if {$trunk == 0} {
    error "rtoh route: no line-clock trunk net found for the trunk rule"
  }
  puts "rtoh route: $trunk clock trunk nets at double width and spacing"
}
