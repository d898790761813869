# Line clock trunk nets held fixed around an incremental route. Each wire's entry count and data length
# are kept, so that a route that rewrote one is caught.
#
# The router takes a wire as fixed only when its paths are encoded FIXED, and it ignores the net's own
# wire type. So the wires are decoded and written again with every path FIXED, then ROUTED after the
# route. With the paths left ROUTED, an incremental route rewrote a clock net that carries a
# non-default rule even in a small block.

# Opcodes of one wire, with junction ids, points and patch offsets
proc trunk_wire_decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path $id [$decoder getLayer]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction $id [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short $id [$decoder getJunctionValue] [$decoder getLayer]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire $id [$decoder getJunctionValue] [$decoder getLayer]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list rule $id [$decoder getRule]]
      } $odb::dbWireDecoder_POINT {
        set point [$decoder getPoint]
        lappend ops [list point $id {*}$point]
      } $odb::dbWireDecoder_POINT_EXT {
        set point_ext [$decoder getPoint_ext]
        set point [lrange $point_ext 0 1]
        lappend ops [list point_ext $id {*}$point_ext]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via $id [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via $id [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        # The decoder's getRect has no Tcl form, so the patch comes from its shape
        set box [[$wire getShape $id] getBox]
        lassign $point x y
        lappend ops [list rect $id [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      } $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm $id [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm $id [$decoder getBTerm]]
      } default {
        error "rtoh trunk wires: opcode $op not handled"
      }
  }
  return $ops
}

proc trunk_wire_encode {net ops type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set junctions {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set kind [lindex $op 0]
    set rule {}
    if {$kind in {path junction short vwire} && $i + 1 < $count && [lindex $ops $i+1 0] eq "rule"} {
      incr i
      set rule [lindex $ops $i 2]
    }
    switch $kind {
      path {
        $encoder newPath [lindex $op 2] $type {*}$rule
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $op 2]] $type {*}$rule
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $op 2]] [lindex $op 3] $type {*}$rule
      }
      vwire {
        $encoder newPathVirtualWire [dict get $junctions [lindex $op 2]] [lindex $op 3] $type {*}$rule
      }
      rule {
        error "rtoh trunk wires: a rule inside a path of [$net getName]"
      }
      point {
        dict set junctions [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3]]
      }
      point_ext {
        dict set junctions [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]]
      }
      via {
        dict set junctions [lindex $op 1] [$encoder addVia [lindex $op 2]]
      }
      tech_via {
        dict set junctions [lindex $op 1] [$encoder addTechVia [lindex $op 2]]
      }
      rect {
        $encoder addRect {*}[lrange $op 2 5]
      }
      iterm {
        $encoder addITerm [lindex $op 2]
      }
      bterm {
        $encoder addBTerm [lindex $op 2]
      }
    }
  }
  $encoder end
}

# Shapes of a wire without the junction ids, which a new encoding renumbers
proc trunk_wire_shapes {wire} {
  set shapes {}
  foreach op [trunk_wire_decode $wire] {
    lappend shapes [lreplace $op 1 1]
  }
  return $shapes
}

proc trunk_wire_type {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  return [$decoder getWireType]
}

proc trunk_wires_fix {block} {
  set trunk {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set shapes [trunk_wire_shapes $wire]
    dict set trunk [$net getName] [list [$wire count] [$wire length] $shapes]
    trunk_wire_encode $net [trunk_wire_decode $wire] FIXED
    $net setWireType FIXED
    if {[trunk_wire_type $wire] ne "FIXED" || [trunk_wire_shapes $wire] ne $shapes} {
      error "rtoh trunk wires: [$net getName] could not be written as fixed"
    }
  }
  if {[dict size $trunk] == 0} {
    error "rtoh trunk wires: no routed net carries a non-default rule"
  }
  puts "rtoh trunk wires: [dict size $trunk] nets fixed"
  return $trunk
}

proc trunk_wires_release {block trunk} {
  set changed {}
  dict for {name signature} $trunk {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      trunk_wire_encode $net [trunk_wire_decode $wire] ROUTED
    }
    $net setWireType ROUTED
    if {$wire eq "NULL" || [list [$wire count] [$wire length] [trunk_wire_shapes $wire]] ne $signature} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "rtoh trunk wires: the route changed [llength $changed] trunk nets: [join $changed {, }]"
  }
  puts "rtoh trunk wires: [dict size $trunk] nets unchanged"
}
