# Synthesis's buffer trees rebuilt by place, after global placement
#
# ABC buffers every net of high fanout with a tree grouped by logic: on route12 a leaf drove about ten
# loads spread over a median 1,361 um (half-perimeter). The global placer pulls such leaves to the
# centre of their loads, which is the same spot for all of them, so 345 of them lay in one block left
# of the die's centre; the placement repair then sized them up and buffered their long wires beside
# them and filled that block to 90-97% of its rows, where the detailed route stalled (runs, eleventh
# pass record). Removing the trees and leaving the nets to the placement repair built chains of up to
# 47 buffers instead (trial abc).
#
# So each tree of two or more of synthesis's buffers is taken apart here and built again from its
# loads' places: the loads are split into groups of at most rtoh_tree_fanout by halving the longer
# side of their box at the median, each group gets one buffer at its centre, and the buffers are then
# grouped the same way, level by level, until the tree's root drives at most rtoh_tree_fanout of them.
# Buffers only repeat a signal, so the logic does not change. The placement repair that follows sizes
# the new buffers and the detailed placement legalises them.
#
# A buffer is synthesis's when its master is a sky130_fd_sc_hd buf or clkbuf and its name is Yosys's
# (_N_). A buffer whose output reaches a port or a dont_touch net stays, and is then a load of its tree.

namespace eval rtoh_tree {
  variable fanout 10
  variable master_name sky130_fd_sc_hd__buf_4
}

proc rtoh_tree::is_synth_buffer {inst} {
  if {![regexp {^_[0-9]+_$} [$inst getName]]} {
    return 0
  }
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return 0
  }
  set net [$out getNet]
  if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    return 0
  }
  return 1
}

# Loads and buffers of the tree below net, depth first
proc rtoh_tree::walk {net loads_var buffers_var} {
  upvar $loads_var loads
  upvar $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [is_synth_buffer $inst]} {
      lappend buffers $inst
      walk [[$inst findITerm X] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

proc rtoh_tree::centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y item} into groups of at most size, halving the longer side at the median
proc rtoh_tree::split {points size} {
  set n [llength $points]
  if {$n <= $size} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set width [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0]}]
  set height [expr {[lindex $ys_sorted end] - [lindex $ys_sorted 0]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($n + $size - 1) / $size}]
  set first [expr {$n * ($groups / 2) / $groups}]
  if {$first < 1} {
    set first 1
  }
  return [concat [split [lrange $sorted 0 [expr {$first - 1}]] $size] \
            [split [lrange $sorted $first end] $size]]
}

proc rtoh_tree::rebuild {} {
  variable fanout
  variable master_name
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "rtoh tree rebuild: no master $master_name"
  }
  set core [$block getCoreArea]

  # Roots: nets that drive one of synthesis's buffers and are not driven by one
  set roots {}
  foreach inst [$block getInsts] {
    if {![is_synth_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driven_by_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_synth_buffer [$iterm getInst]]} {
        set driven_by_buffer 1
      }
    }
    if {!$driven_by_buffer} {
      dict set roots [$net getName] $net
    }
  }

  set trees 0
  set removed 0
  set added 0
  set deepest 0
  set serial 0
  dict for {name net} $roots {
    set loads {}
    set buffers {}
    walk $net loads buffers
    if {[llength $buffers] < 2 || [llength $loads] <= $fanout} {
      continue
    }
    incr trees

    # Take the tree apart: every load onto the root net, the buffers and their nets removed
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    foreach inst $buffers {
      set out_net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
      incr removed
    }

    # Build it again by place, level by level
    set points [lmap iterm $loads {concat [centre $iterm] [list $iterm]}]
    set level 0
    while {[llength $points] > $fanout} {
      incr level
      set next {}
      foreach group [split $points $fanout] {
        set sx 0
        set sy 0
        foreach p $group {
          incr sx [lindex $p 0]
          incr sy [lindex $p 1]
        }
        set x [expr {$sx / [llength $group]}]
        set y [expr {$sy / [llength $group]}]
        incr serial
        set buffer [odb::dbInst_create $block $master "rtoh_tree_buf_$serial"]
        set buffer_net [odb::dbNet_create $block "rtoh_tree_net_$serial"]
        $buffer_net setSigType SIGNAL
        foreach p $group {
          set iterm [lindex $p 2]
          $iterm disconnect
          $iterm connect $buffer_net
        }
        [$buffer findITerm X] connect $buffer_net
        [$buffer findITerm A] connect $net
        set box [$master getWidth]
        set x [expr {max([$core xMin], min($x - $box / 2, [$core xMax] - $box))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
        lappend next [list [expr {$x + $box / 2}] $y [$buffer findITerm A]]
      }
      set points $next
    }
    set deepest [expr {max($deepest, $level)}]
  }
  global_connect
  utl::info FLW 981 "rtoh tree rebuild: $trees trees of synthesis's buffers rebuilt by place,\
    $removed buffers removed, $added added, at most $fanout loads a buffer, deepest $deepest levels"
  return [list $trees $removed $added]
}

rtoh_tree::rebuild
