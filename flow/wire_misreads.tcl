# Routed nets that the detailed router would read back with a diagonal segment (DRT-1010)

# The router's reader (io.cpp, updateNetRouting) ends a segment at a turn only when the point after
# the turn has no extension. A path that turns into an extended point is read as one segment from
# before the turn to after it, and the router stops on it although the wire in the database is
# orthogonal. wire_misread walks a wire as that reader does.
proc wire_misread {decoder wire} {
  set end $::odb::dbWireDecoder_END_DECODE
  $decoder begin $wire
  set op [$decoder next]
  set turn 0
  lassign {-1 -1 -1 -1 -1 -1} begin_x begin_y end_x end_y next_x next_y
  while {$op != $end} {
    if {$turn} {
      set has_begin 1
      set begin_x $end_x
      set begin_y $end_y
    } else {
      set has_begin 0
    }
    set has_end 0
    set turn 0
    set done 0
    while {!$done} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {!$has_begin} {
          lassign [list $x $y 1] begin_x begin_y has_begin
        } else {
          lassign [list $x $y 1] end_x end_y has_end
        }
      } elseif {($op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA) && !$has_begin} {
        lassign [list $next_x $next_y 1] begin_x begin_y has_begin
      }
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_POINT && $has_end} {
        lassign [$decoder getPoint] x y
        set turn [expr {($begin_x == $end_x) != ($end_x == $x)}]
      }
      if {$op <= $::odb::dbWireDecoder_VWIRE || $op == $::odb::dbWireDecoder_VIA
          || $op == $::odb::dbWireDecoder_TECH_VIA || $op == $end || $turn} {
        if {$has_end} {
          lassign [list $end_x $end_y] next_x next_y
        } else {
          lassign [list $begin_x $begin_y] next_x next_y
        }
        set done 1
      }
    }
    if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
      return 1
    }
  }
  return 0
}

proc wire_misreads {block} {
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial] && [wire_misread $decoder $wire]} {
      lappend nets $net
    }
  }
  return $nets
}
