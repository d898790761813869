# Routing room for the kit update's replacements: met1 obstructions where they will stand
#
# The _2 drives that replace the banned xor2, xnor2, xor3, xnor3, mux2i, mux4 and fa cells carry met1
# in their LEF obstructions (xor2_2 a strap of 1.21 by 0.14 um, mux2i_2 one of 3.07 by 0.14 um), which the
# _1 drives do not. The frozen route used met1 freely over those spots, so the kit update's route on
# route10 had to move every wire that crossed one, and in the dense centre cluster it did not converge
# (74,398 met1 shorts after its first pass, 26,396 violations after nine iterations; runs, ninth and
# tenth pass records). Before the frozen design's global route, each banned instance gets a met1
# obstruction on each met1 rectangle of its replacement's obstructions, placed as the kit update's swap
# will place the replacement (the lower left corner kept, the same orientation), so that the frozen
# route keeps off them. The antenna stage removes them once the route is done (kit_room_release), so
# that the frozen database, its GDS and its views carry none.
#
# The block property rtoh_kit_room records that the room was reserved (1) or released (0); a database
# that has it is never reserved again, so the post-route and kit-update ECOs, which source the global
# route's hook again, leave it as it is.

namespace eval kit_room {
  variable functions {xor2 xnor2 xor3 xnor3 mux2 mux2i mux4 fa}
}

proc kit_room::state {block} {
  set property [odb::dbIntProperty_find $block rtoh_kit_room]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc kit_room::set_state {block value} {
  set property [odb::dbIntProperty_find $block rtoh_kit_room]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block rtoh_kit_room $value
  } else {
    $property setValue $value
  }
}

# Each rectangle, in the replacement's own frame, of the met1 obstructions of the _2 drive
proc kit_room::met1_rects {master} {
  set rects {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "met1"} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rects
}

proc kit_room_reserve {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {[kit_room::state $block] ne ""} {
    puts "rtoh kit room: already [expr {[kit_room::state $block] ? "reserved" : "released"}] in this database"
    return
  }
  set layer [[$db getTech] findLayer met1]
  set shapes {}
  foreach function $kit_room::functions {
    set old [$db findMaster sky130_fd_sc_hd__${function}_1]
    set new [$db findMaster sky130_fd_sc_hd__${function}_2]
    if {$old eq "NULL" || $new eq "NULL"} {
      error "rtoh kit room: ${function}_1 or ${function}_2 is not in the library"
    }
    set rects [kit_room::met1_rects $new]
    if {[llength $rects]} {
      dict set shapes [$old getName] [list [$new getWidth] [$new getHeight] $rects]
    }
  }
  set count 0
  set cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $shapes $name]} {
      continue
    }
    lassign [dict get $shapes $name] width height rects
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set orient [$inst getOrient]
    foreach rect $rects {
      lassign $rect xl yl xh yh
      switch -- $orient {
        R0 { set r [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]] }
        MX { set r [list [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]] }
        MY { set r [list [expr {$x0 + $width - $xh}] [expr {$y0 + $yl}] [expr {$x0 + $width - $xl}] [expr {$y0 + $yh}]] }
        R180 { set r [list [expr {$x0 + $width - $xh}] [expr {$y0 + $height - $yh}] [expr {$x0 + $width - $xl}] [expr {$y0 + $height - $yl}]] }
        default { error "rtoh kit room: [$inst getName] has orientation $orient" }
      }
      odb::dbObstruction_create $block $layer {*}$r
      incr count
    }
    incr cells
  }
  kit_room::set_state $block 1
  puts "rtoh kit room: $count met1 obstructions for $cells cells that the kit update will replace"
}

proc kit_room_release {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "met1"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  kit_room::set_state $block 0
  puts "rtoh kit room: $removed met1 obstructions removed"
}
