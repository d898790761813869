# Spreading of the densest bins before the first global route
#
# Every detailed route since route10 left its last markers in one place: the top edge of a block of
# about 160 by 170 um left of the centre (x 1,100 to 1,260 um, y 1,200 to 1,370 um), where the clock
# tree, the B2 accumulator's flops, synthesis's buffer trees for the descrambled data (clkbuf_8, three to
# six loads each) and repair's wire buffers stand at 90 to 99% of the row area. Route12 ended with 114
# shorts and spacing markers on met1 and met2 there for five iterations, 110 of them more than 1 um from
# any met1 obstruction of the kit update's room, and the pin count per bin there is not among the
# design's highest, so the cause is the cell density of the block and the wires that leave it.
#
# Each cell whose centre lies in a bin of 20 um by eight rows filled above 85% gets two sites of
# padding on each side (a cell that the kit update replaces keeps its own room on the right as well),
# and the detailed placer moves the cells that no longer fit into the emptier rows around the block.
# On route12's tree (4_cts.odb at acd30a5) that padded 2,193 cells in 98 bins and moved 1,907 of them,
# 16.8 um on average and 115 um at most, and the block came down to 70 to 86% (13 bins above 0.85,
# against 98); one site left it at 80 to 93% (50 bins). The padding stays for the rest of the global-
# route session, so the legalisations after repair keep the spacing. The database records the
# spreading (block property rtoh_spread), so that later sessions that source the global route's hook
# again leave the placement as it is.

namespace eval rtoh_spread {}

proc rtoh_spread::bins {block bin_width bin_height} {
  array set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set j [expr {$y0 / $bin_height}]
    for {set i [expr {$x0 / $bin_width}]} {$i <= ($x1 - 1) / $bin_width} {incr i} {
      set overlap [expr {min($x1, ($i + 1) * $bin_width) - max($x0, $i * $bin_width)}]
      set key $i,$j
      if {![info exists used($key)]} {
        set used($key) 0.0
      }
      set used($key) [expr {$used($key) + double($overlap) * ($y1 - $y0)}]
    }
  }
  set area [expr {double($bin_width) * $bin_height}]
  set fill {}
  foreach key [array names used] {
    dict set fill $key [expr {$used($key) / $area}]
  }
  return $fill
}

proc rtoh_spread {master_padding} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block rtoh_spread]
  if {$property ne "NULL"} {
    puts "rtoh spread: already done in this database"
    return
  }
  # Bins filled above this share of their row area are spread, with this many sites on each side
  set limit 0.85
  set sites 2
  set dbu [$block getDefUnits]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_width [expr {20 * $dbu}]
  set bin_height [expr {8 * $row_height}]
  set fill [rtoh_spread::bins $block $bin_width $bin_height]
  set hot {}
  set worst 0.0
  dict for {key value} $fill {
    set worst [expr {max($worst, $value)}]
    if {$value > $limit} {
      dict set hot $key 1
    }
  }
  set padded {}
  set before {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin_width}],[expr {[$box yMin] / $bin_height}]"
    if {![dict exists $hot $key]} {
      continue
    }
    set right $sites
    if {[dict exists $master_padding [$master getName]]} {
      incr right [dict get $master_padding [$master getName]]
    }
    dict lappend padded $right $inst
    dict set before [$inst getName] [list [$box xMin] [$box yMin]]
  }
  set count 0
  # set_placement_padding -instances reads names as patterns, which the escaped brackets of register
  # names defeat, so the padding is set on each database instance
  dict for {right insts} $padded {
    foreach inst $insts {
      dpl::set_padding_inst $inst $sites $right
    }
    incr count [llength $insts]
  }
  puts [format "rtoh spread: %d of %d bins above %.2f (fullest %.2f), %d cells padded" \
    [dict size $hot] [dict size $fill] $limit $worst $count]
  if {$count == 0} {
    odb::dbIntProperty_create $block rtoh_spread 0
    return
  }
  detailed_placement
  check_placement
  set moved 0
  set largest 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] x y
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    if {$distance > 0} {
      incr moved
      set total [expr {$total + $distance}]
      set largest [expr {max($largest, $distance)}]
    }
  }
  set after [rtoh_spread::bins $block $bin_width $bin_height]
  set still 0
  set worst_after 0.0
  dict for {key value} $after {
    set worst_after [expr {max($worst_after, $value)}]
    if {$value > $limit} {
      incr still
    }
  }
  puts [format "rtoh spread: %d padded cells moved, mean %.2f um, largest %.2f um; %d bins above %.2f after (fullest %.2f)" \
    $moved [expr {$moved ? $total / $moved : 0.0}] $largest $still $limit $worst_after]
  odb::dbIntProperty_create $block rtoh_spread $count
}
