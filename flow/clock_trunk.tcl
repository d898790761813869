# Line clock tree, built whole ahead of the tree builder, which then does ctrl_clk alone

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set spine_master [$db findMaster sky130_fd_sc_hd__inv_16]
set turn_master [$db findMaster sky130_fd_sc_hd__clkinv_2]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Macro keep-outs
# Hooks are sourced inside a procedure, so the boxes are global for clear_of_macros.
set ::rtoh_macro_boxes {}
set halo [expr {round(12 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::rtoh_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear_of_macros {x y} {
  foreach box $::rtoh_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc clock_cell {master name input output x y} {
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [output_pin $inst] connect $output
  # global_connect leaves out the dont_touch cells of the spine, so supplies are tied here
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      $iterm setSpecial
    }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# Halving across the longer side until a group has at most size items and a half perimeter of at
# most span; items are {object x y}
proc bisect {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}

# A buffer at the centroid of each group; returns {input x y} for each
proc drive_groups {master prefix items size span counter_var} {
  upvar 1 $counter_var counter
  set drivers {}
  foreach group [bisect $items $size $span] {
    lassign [centroid $group] x y
    set net [clock_net "${prefix}_$counter"]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    set inst [clock_cell $master "${prefix}_buffer_$counter" "NULL" $net $x $y]
    lappend drivers [list [$inst findITerm A] {*}[scan::center $inst]]
    incr counter
  }
  return $drivers
}

# Flops and clock gates
set port [$block findBTerm line_clk]
set root [$port getNet]
set flops {}
set gates {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend flops [list $iterm {*}[scan::center $inst]]
  }
}
foreach iterm [$root getITerms] {
  $iterm disconnect
}

# Leaves and taps
set counter 0
set endpoints {}
set leaves [drive_groups $buffer_master line_clk_leaf $flops 16 [expr {200 * $dbu}] counter]
foreach tap [bisect $leaves 12 [expr {600 * $dbu}]] {
  lassign [centroid $tap] x y
  set net [clock_net "line_clk_tap_$counter"]
  foreach leaf $tap {
    [lindex $leaf 0] connect $net
  }
  lappend endpoints [list tap $net $x $y]
  incr counter
}

# Clock gates
# Each gate's flops spread over up to 1.2 by 0.6 mm, so the long wires out to its leaves are shared
# among buffers of four leaves each, fed by one more beside the gate. The gate itself moves onto the
# spine later, where that passes nearest its flops, and each buffer of four leaves then stands 60 um
# from the gate toward its leaves. With all of them beside their gate, the gates of the B2 accumulator
# stacked 176 clkbuf_16 and 151 delay cells in 200 x 50 um, and detailed routing of route-2 did not
# converge there.
set group_centres {}
set gated_ys {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated [list $iterm {*}[scan::center [$iterm getInst]]]
    }
  }
  foreach item $gated {
    [lindex $item 0] disconnect
  }
  lappend gated_ys {*}[lmap item $gated {lindex $item 2}]
  set gate_leaves [drive_groups $buffer_master line_clk_leaf $gated 16 [expr {200 * $dbu}] counter]
  # The gate drives one buffer for each eight buffers of four leaves. One buffer for the 32 of a B2
  # accumulator gate gave 0.54 ns of slew and made that gate's flops the latest sinks.
  set groups [lmap group [bisect $gate_leaves 4 [expr {400 * $dbu}]] {list $group {*}[centroid $group]}]
  set drivers {}
  foreach fan [bisect $groups 8 [expr {100000 * $dbu}]] {
    set fanout_net [clock_net "line_clk_gated_$counter"]
    lappend drivers [clock_cell $buffer_master "line_clk_gated_buffer_$counter" $gated_net $fanout_net \
      {*}[scan::center $gate]]
    incr counter
    foreach item $fan {
      set group [lindex $item 0]
      set net [clock_net "line_clk_gated_$counter"]
      foreach leaf $group {
        [lindex $leaf 0] connect $net
      }
      lappend drivers [clock_cell $buffer_master "line_clk_gated_buffer_$counter" $fanout_net $net \
        {*}[scan::center $gate]]
      dict set group_centres [[lindex $drivers end] getName] [lrange $item 1 2]
      incr counter
    }
  }
  lappend endpoints [list gate [list $gate $drivers] {*}[centroid $gated]]
}

# SRAM clock pins
# Each pin gets a leaf of its own beside it. The pins stay off the net for the builder, and the POST_CTS
# hook joins each to the nearest leaf named clkbuf_leaf, which is this one.
set sram_pins {}
set property [odb::dbStringProperty_find $block rtoh_sram_clock_pins]
foreach {inst_name pin clock_net} [$property getValue] {
  if {$clock_net ne [$root getName]} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set box [$iterm getBBox]
  set net [clock_net "line_clk_sram_$counter"]
  set inst [clock_cell $buffer_master "clkbuf_leaf_sram_$counter" "NULL" $net \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend sram_pins [list $iterm $net]
  lassign [scan::center $inst] x y
  lappend endpoints [list sram [$inst findITerm A] $x $y]
  incr counter
}

# Spine
# North from the pin to the flops' median height, then west to the last endpoint. Inverters about
# every 900 um cost a third less a millimetre than buffers here.
set ys [lsort -real [concat [lmap item $flops {lindex $item 2}] $gated_ys]]
set spine_y [lindex $ys [expr {[llength $ys] / 2}]]
set spine_west [tcl::mathfunc::min {*}[lmap endpoint $endpoints {lindex $endpoint 2}]]
set pin_box [$port getBBox]
set spine_x [expr {[$pin_box xMin] - 20.0 * $dbu}]
set pin_y [expr {[[$block getCoreArea] yMin] + 2.0 * $dbu}]
set rise [expr {abs($spine_y - $pin_y)}]
set length [expr {$rise + $spine_x - $spine_west}]
# An even count of inverters reaches the west end, where the latest flops are.
set stages [expr {max(2, int(round($length / (900.0 * $dbu))))}]
if {$stages % 2} {
  incr stages
}

proc spine_point {along} {
  upvar 1 rise rise spine_x spine_x pin_y pin_y spine_y spine_y
  if {$along <= $rise} {
    return [list $spine_x [expr {$pin_y + ($spine_y > $pin_y ? $along : -$along)}]]
  }
  return [list [expr {$spine_x - ($along - $rise)}] $spine_y]
}

set segments {}
set net [clock_net line_clk_spine_0]
set inst [clock_cell $spine_master line_clk_spine_inverter_0 $root $net {*}[spine_point 0]]
# repair_clock_inverters would clone each inverter of the tree onto its load
$inst setDoNotTouch 1
lappend segments $net
for {set stage 1} {$stage < $stages - 1} {incr stage} {
  set next [clock_net "line_clk_spine_$stage"]
  set inst [clock_cell $spine_master "line_clk_spine_inverter_$stage" $net $next \
    {*}[spine_point [expr {$length * $stage / $stages}]]]
  $inst setDoNotTouch 1
  set net $next
  lappend segments $net
}

# Express line
# A second chain beside the spine, without the 0.1 to 0.3 ns that each segment's joins cost, feeds the
# last segment and the clock gates.
set express [list [lindex $segments 0]]
for {set stage 1} {$stage < $stages} {incr stage} {
  set next [clock_net "line_clk_express_$stage"]
  set inst [clock_cell $spine_master "line_clk_express_inverter_$stage" [lindex $express end] $next \
    {*}[spine_point [expr {$length * $stage / $stages}]]]
  $inst setDoNotTouch 1
  lappend express $next
}
lappend segments [lindex $express end]

# Last segment in two halves
set far_net [clock_net "line_clk_express_far"]
set inst [clock_cell $spine_master "line_clk_express_inverter_far" [lindex $express end-1] $far_net \
  {*}[spine_point [expr {$length * ($stages - 1) / $stages}]]]
$inst setDoNotTouch 1
set far_along [expr {$length * ($stages - 0.5) / $stages}]

# Joins to the spine
# Each endpoint gets a buffer on the spine where that passes nearest. Where the spine is inverted, a
# small inverter goes first, which keeps the spine's load low.
proc spine_join {x y} {
  upvar 1 rise rise spine_x spine_x pin_y pin_y spine_y spine_y length length stages stages
  set best_along 0
  set best_distance ""
  for {set step 0} {$step <= 1000} {incr step} {
    set along [expr {$length * $step / 1000.0}]
    lassign [spine_point $along] spine_px spine_py
    set distance [expr {abs($spine_px - $x) + abs($spine_py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_along $along
    }
  }
  return [list [expr {min($stages - 1, int($best_along * $stages / $length))}] {*}[spine_point $best_along] \
    $best_along]
}

# Buffers of four leaves stand this far from their gate toward their leaves, or halfway if nearer.
# Halfway throughout, the gates' first buffers drove long stars, and the latest leaf came 0.8 ns later.
set driver_step [expr {60.0 * $dbu}]

# Delay goes in front of each join buffer, and behind a gate in front of each of its buffers, since a
# gate's near and far flops are up to 0.6 ns apart.
set pad_points {}
set moved_gates {}
foreach endpoint $endpoints {
  lassign $endpoint kind load x y
  if {$kind eq "gate"} {
    lassign $load gate drivers
    lassign [spine_join $x $y] segment join_x join_y
    lassign [clear_of_macros $join_x $join_y] join_x join_y
    $gate setLocation [expr {int($join_x)}] [expr {int($join_y)}]
    foreach driver $drivers {
      if {![dict exists $group_centres [$driver getName]]} {
        $driver setLocation [expr {int($join_x)}] [expr {int($join_y + 3 * $dbu)}]
        continue
      }
      lassign [dict get $group_centres [$driver getName]] group_x group_y
      set distance [expr {max(1.0, abs($group_x - $join_x) + abs($group_y - $join_y))}]
      set step [expr {min(0.5, $driver_step / $distance)}]
      lassign [clear_of_macros [expr {$join_x + $step * ($group_x - $join_x)}] \
        [expr {$join_y + $step * ($group_y - $join_y)}]] driver_x driver_y
      $driver setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    }
    # A gate on an inverted segment takes the clock through a small inverter of its own, so that every
    # gate stands where the spine passes nearest its flops. Joined only to the upright segments, a gate
    # could stand half a segment (370 um) further away.
    set gate_clock [lindex $express $segment]
    if {$segment % 2 == 0} {
      set turn_net [clock_net "line_clk_turn_$counter"]
      set turn [clock_cell $turn_master "line_clk_turn_inverter_$counter" $gate_clock $turn_net \
        $join_x $join_y]
      $turn setDoNotTouch 1
      set gate_clock $turn_net
      incr counter
    }
    [$gate findITerm CLK] connect $gate_clock
    lappend moved_gates $gate
    foreach driver $drivers {
      if {[dict exists $group_centres [$driver getName]]} {
        lappend pad_points [list $kind [$driver findITerm A] [[$driver findITerm X] getNet] $segment]
      }
    }
    continue
  }
  lassign [spine_join $x $y] segment join_x join_y along
  set inverted [expr {($segment + 1) % 2}]
  set spine_net [lindex $segments $segment]
  if {$along > $far_along} {
    set spine_net $far_net
  }
  if {$kind eq "tap"} {
    set net $load
  } else {
    set net [clock_net "line_clk_join_$counter"]
    $load connect $net
  }
  if {$inverted} {
    set turn_net [clock_net "line_clk_turn_$counter"]
    set turn [clock_cell $turn_master "line_clk_turn_inverter_$counter" $spine_net $turn_net $join_x $join_y]
    $turn setDoNotTouch 1
    set spine_net $turn_net
  }
  set inst [clock_cell $buffer_master "line_clk_join_buffer_$counter" $spine_net $net $join_x $join_y]
  lappend pad_points [list $kind [$inst findITerm A] $net $segment]
  incr counter
}

# Enable nets of the moved gates
# A gate can move 700 um from the cell that drives its enable, which left that net at 4.8 ns of slew.
estimate_parasitics -placement
foreach gate $moved_gates {
  foreach pin {GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} {
      rsz::repair_net_cmd [get_nets [$net getName]] 0 0 0
    }
  }
}

# Arrivals at the slow corner
# The SRAM pins join their leaves for the measurement only.
foreach entry $sram_pins {
  lassign $entry iterm net
  $iterm connect $net
}
set_propagated_clock [get_clocks line_clk]

proc latest_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\mline_clk \^ \(clock prop} [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 975 "rtoh cts: no line_clk arrival at $pin_name"
  }
  return $arrival
}

proc leaf_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match line_clk_leaf_buffer_* [$inst getName]]} {
        lappend pins "[$inst getName]/X"
      } elseif {[output_pin $inst] ne "NULL" && [[output_pin $inst] getNet] ne "NULL"} {
        lappend nets [[output_pin $inst] getNet]
      }
    }
  }
  return $pins
}

# New cells are legalized before each measurement. Without that, the flow's legalization after the
# tree added up to 0.2 ns where the gates stand among their buffers.
proc endpoint_arrivals {pad_points} {
  detailed_placement
  estimate_parasitics -placement
  # A slack report starts the arrival search.
  report_worst_slack -max
  set arrivals {}
  foreach point $pad_points {
    set latest 0
    foreach pin [leaf_pins [lindex $point 2]] {
      set latest [expr {max($latest, [latest_arrival $pin])}]
    }
    lappend arrivals $latest
  }
  return $arrivals
}

# Delay on the early branches
# One cell a round, the largest within three quarters of the shortfall, because the spine speeds up as
# its loads move behind delay cells, and the latest branch with it.
set pads {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.45
  sky130_fd_sc_hd__clkbuf_2 0.28
}
for {set round 0} {$round < 10} {incr round} {
  set arrivals [endpoint_arrivals $pad_points]
  set target [tcl::mathfunc::max {*}$arrivals]
  set latest [lindex [lsort -real -decreasing -index 1 [lmap point $pad_points arrival $arrivals {
    list [[[lindex $point 1] getInst] getName] $arrival}]] 0]
  puts [format "rtoh cts: padding round %d, endpoints from %.3f to %.3f ns (%s)" $round \
    [tcl::mathfunc::min {*}$arrivals] $target [lindex $latest 0]]
  set added 0
  foreach point $pad_points arrival $arrivals {
    set input [lindex $point 1]
    set shortfall [expr {$target - $arrival}]
    foreach {pad delay} $pads {
      if {$delay <= 0.75 * $shortfall} {
        set upper [$input getNet]
        set net [clock_net "line_clk_pad_$counter"]
        $input disconnect
        $input connect $net
        lassign [scan::center [$input getInst]] x y
        clock_cell [$db findMaster $pad] "line_clk_pad_buffer_$counter" $upper $net $x $y
        incr counter
        incr added
        break
      }
    }
  }
  if {!$added} {
    break
  }
}
foreach kind {tap gate sram} {
  set times {}
  foreach point $pad_points arrival $arrivals {
    if {[lindex $point 0] eq $kind} {
      lappend times $arrival
    }
  }
  puts [format "rtoh cts: %d %s branches, latest leaves %.3f to %.3f ns" [llength $times] $kind \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}
unset_propagated_clock [get_clocks line_clk]

# Builder on ctrl_clk only
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [[[$block findBTerm ctrl_clk] getNet] getName]]]
puts [format "rtoh cts: spine of %d stages over %.0f um at y %.0f um, %d endpoints, %d pads" $stages \
  [expr {$length / $dbu}] [expr {$spine_y / $dbu}] [llength $endpoints] \
  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] line_clk_pad_buffer_*]]]
