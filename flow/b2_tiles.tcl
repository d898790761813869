# B2 accumulator flops in tiles, before global placement
#
# Result bit i of plane p selects among the sums of lanes i and i + 32 of that plane in all twelve
# groups. Left to itself the placer gathers each group behind its clock gate, in twelve bands, so
# that every select spans all of them and global routing overflowed there. We place the 24 flops of
# each result bit together, one tile for each, in a row of 32 tiles inside the plane's stripe, and
# hold them fixed while the rest is placed around them. flow/global_place_post.tcl frees them again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
lassign $::env(RTOH_B2_TILES) fraction0 fraction1
set tiles_x0 [expr {$core_x0 + $fraction0 * $core_width}]
set tile_width [expr {($fraction1 - $fraction0) * $core_width / 32.0}]

# Plane stripes from the west_data pins
set stripe_y {}
for {set plane 0} {$plane < 8} {incr plane} {
  set low {}
  set high {}
  for {set lane 0} {$lane < 64} {incr lane} {
    set bterm [$block findBTerm "west_data\[[expr {504 - 8 * $lane + $plane}]\]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  dict set stripe_y $plane [expr {($low + $high) / 2.0}]
}

# Rows and what already stands in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [$core yMin]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER} && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {intervals x0 x1} {
  foreach interval $intervals {
    if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
      return 0
    }
  }
  return 1
}

# Flops by plane, result bit and write
# Bit 504 - 8j + p of group g is the sum of STS-1 64g + j, which goes out in write 2g + j / 32.
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {u_b2_accum\.group_sum\\?\[(\d+)\\?\]\.sum\\?\[(\d+)\\?\]} [$inst getName] -> group bit]} {
    set plane [expr {$bit % 8}]
    set lane [expr {(504 - $bit + $plane) / 8}]
    dict set tiles [list $plane [expr {$lane % 32}]] [expr {2 * $group + $lane / 32}] $inst
  }
}
if {[dict size $tiles] != 256} {
  utl::error FLW 980 "rtoh b2 tiles: expected 256 tiles of B2 sums, found [dict size $tiles]"
}

# Each tile holds two columns (lanes i and i + 32) of twelve flops, centred on the stripe
set placed 0
dict for {key writes} $tiles {
  lassign $key plane position
  set centre_x [expr {$tiles_x0 + ($position + 0.5) * $tile_width}]
  set centre_y [expr {[dict get $stripe_y $plane] - 6 * $row_height / double($dbu)}]
  dict for {write inst} $writes {
    set width [[$inst getMaster] getWidth]
    set y [expr {$core_y0 + (int(round(($centre_y * $dbu - $core_y0) / $row_height)) + $write / 2) * $row_height}]
    set want [expr {round($centre_x * $dbu) + ($write % 2 ? $dbu / 2 : -$width - $dbu / 2)}]
    set row ""
    foreach segment [dict get $rows $y] {
      if {$want >= [lindex $segment 0] && $want < [lindex $segment 1]} {
        set row $segment
      }
    }
    if {$row eq ""} {
      utl::error FLW 982 "rtoh b2 tiles: no row under [$inst getName]"
    }
    lassign $row row_x0 row_x1 orient site
    set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set done 0
    for {set step 0} {$step < 200 && !$done} {incr step} {
      foreach direction {1 -1} {
        set x [expr {$row_x0 + (($want - $row_x0) / $site + $direction * $step) * $site}]
        if {$x >= $row_x0 && $x + $width <= $row_x1 && [free_at $intervals $x [expr {$x + $width}]]} {
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          dict lappend taken $y [list $x [expr {$x + $width}]]
          set done 1
          break
        }
      }
    }
    if {!$done} {
      utl::error FLW 981 "rtoh b2 tiles: no free site for [$inst getName] near ($centre_x, [expr {$y / double($dbu)}]) um"
    }
    incr placed
  }
}
puts [format "rtoh b2 tiles: %d flops in 256 tiles of %.1f um from x = %.1f um" $placed [expr {$tile_width}] $tiles_x0]
