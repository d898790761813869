# Line clock trunk nets held fixed around an incremental route. Each wire's entry count and data length
# are kept, so that a route that rewrote one is caught.

proc trunk_wires_fix {block} {
  set trunk {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    dict set trunk [$net getName] [list [$wire count] [$wire length]]
    $net setWireType FIXED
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
    $net setWireType ROUTED
    set wire [$net getWire]
    if {$wire eq "NULL" || [list [$wire count] [$wire length]] ne $signature} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "rtoh trunk wires: the route changed [llength $changed] trunk nets: [join $changed {, }]"
  }
  puts "rtoh trunk wires: [dict size $trunk] nets unchanged"
}
