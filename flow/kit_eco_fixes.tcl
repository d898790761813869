# Repairs of the kit update's ECO that the resizer does not make (sourced by flow/kit_update_eco.tcl)
#
# 1. Slew pins that the extraction sees and the resizer's estimate does not. On route15's ECO the
#    resizer's estimate put the five worst pins at 0.21 to 0.29 ns where the update's extraction read
#    0.76 to 0.81 ns (limit 0.75): write-data nets from registers above the south SRAMs to the pin
#    buffers below them, which run 240 to 330 um along met1 on each side and 430 um down met2 in the
#    channel between two SRAMs (about 1.7 kohm), so repair_design, which rebuffers on its estimate,
#    left them as they were. Each net with one load and a wire gets a buffer at the middle of its
#    longest wire segment (the channel there); any other gets a driver of twice the drive, at least 4.
# 2. Drivers of the nets that the ECO routes again. A net whose cells were swapped loses its wires, and
#    its new route can be longer: on route15's ECO one such net, driven by an inv_1, went from 0.49 ns
#    on the frozen route to 0.79 ns on the new one. A driver of size 1 or 2 on a net to be routed again
#    whose slew is over 60% of the limit on the frozen route gets twice the drive. A larger driver loads
#    its own input net more (a nand3_4 in place of a nand3_1 took the nor4_1 ahead of it to 0.81 ns on
#    the first run of this step), so repair_design runs again after these steps.
# 3. Useful skew on endpoints that setup repair leaves. The register read-back paths
#    (u_capture.read_address into u_regs.u_line.read_data) are mostly wire between wire buffers, and
#    the ECO's setup repair stopped at -0.184 ns on route15; their capture registers launch only into
#    the ctrl_clk domain, whose bound ignores clock latency (constraints, crossings), with over 9 ns
#    of slack. Each group of such endpoint registers on one leaf net gets a clkbuf_2 between the leaf
#    and their clock pins, when every path that they launch keeps at least 1 ns of setup slack.

namespace eval kit_fix {
  variable slew_limit ""
}

# The design's slew limit, from the constraints that sign-off also reads
proc kit_fix::read_slew_limit {} {
  variable slew_limit
  set channel [open $::env(RTOH_ROOT)/constraints/environment.sdc]
  set text [read $channel]
  close $channel
  if {![regexp {set_max_transition (\S+) \[current_design\]} $text -> slew_limit]} {
    error "rtoh kit fix: no set_max_transition for the design in constraints/environment.sdc"
  }
  return $slew_limit
}

# Pins over the share `fraction` of the design's slew limit, at any corner, as report_check_types
# gives them; the SRAM pins are left out, since sign-off holds them to the SDC's limit through the
# flow's copy of their Liberty. Returns {iterm slew} pairs.
proc kit_fix::slew_pins {block fraction} {
  variable slew_limit
  set_max_transition [expr {$slew_limit * $fraction}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $slew_limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/([^/\s]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)$} $line -> inst_name mterm limit slew slack]} {
      if {[string match "*VIOLATED*" $line]} {
        error "rtoh kit fix: slew report line not understood: $line"
      }
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "rtoh kit fix: slew report names $inst_name, which the database does not hold"
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL"} {
      error "rtoh kit fix: $inst_name has no pin $mterm"
    }
    lappend pins [list $iterm $slew]
  }
  return $pins
}

# Masters by function: the name without its drive, with the drives that may be used, smallest first
proc kit_fix::families {db excluded} {
  set families {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $name -> base drive]} {
        continue
      }
      set skip 0
      foreach pattern $excluded {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {!$skip} {
        dict lappend families $base [list $drive $master]
      }
    }
  }
  dict for {base list} $families {
    dict set families $base [lsort -integer -index 0 $list]
  }
  return $families
}

# The next master of the same function with at least twice the drive and at least `minimum`, or ""
proc kit_fix::larger {families master minimum} {
  if {![regexp {^(.+)_(\d+)$} [$master getName] -> base drive]} {
    return ""
  }
  if {![dict exists $families $base]} {
    return ""
  }
  set target [expr {max(2 * $drive, $minimum)}]
  foreach entry [dict get $families $base] {
    if {[lindex $entry 0] >= $target} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# A cell to a larger master of its function, through the resizer so that the timer follows, with its
# lower left corner kept as the kit update's swaps keep it
proc kit_fix::resize {inst master} {
  set location [$inst getLocation]
  set cell [lib_cell [$master getName]]
  set found [get_cells -quiet [$inst getName]]
  if {[llength $found] != 1} {
    error "rtoh kit fix: the timer finds [llength $found] cells for [$inst getName]"
  }
  replace_cell $found $cell
  if {[[$inst getMaster] getName] ne [$master getName]} {
    error "rtoh kit fix: [$inst getName] could not take [$master getName]"
  }
  $inst setLocation {*}$location
}

# The middle of a net's longest wire segment and its length, in database units, or {} without wires
proc kit_fix::longest_segment {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set best {}
  set best_length 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length > $best_length} {
          set best_length $length
          set best [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
      set previous $point
    }
  }
  if {![llength $best]} {
    return {}
  }
  return [concat $best $best_length]
}

# STA's objects for a database net and a database pin, by name (the database escapes brackets, which
# the timer's patterns then take as they are)
proc kit_fix::sta_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1} {
    error "rtoh kit fix: the timer finds [llength $found] nets for [$net getName]"
  }
  return $found
}

proc kit_fix::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    error "rtoh kit fix: the timer finds [llength $found] pins for $name"
  }
  return $found
}

proc kit_fix::lib_cell {name} {
  set cell [lindex [get_lib_cells */$name] 0]
  if {$cell eq ""} {
    error "rtoh kit fix: no library cell $name"
  }
  return $cell
}

# 1. Returns {split resized left}: nets split by a buffer, drivers resized, and nets that neither fits
proc kit_fix::slew_repair {block families fraction split_um} {
  set units [$block getDbUnitsPerMicron]
  set nets {}
  foreach entry [slew_pins $block $fraction] {
    set net [[lindex $entry 0] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set split 0
  set resized 0
  set left {}
  set buffer [lib_cell sky130_fd_sc_hd__buf_8]
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      lappend left $name
      continue
    }
    set segment [longest_segment $net]
    if {[llength [$net getITerms]] == 2 && [llength $segment] && [lindex $segment 2] >= $split_um * $units} {
      lassign $segment x y
      insert_buffer -net [sta_net $net] -buffer_cell $buffer \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name rtoh_kit_slew_buffer_$split -net_name rtoh_kit_slew_net_$split
      incr split
      continue
    }
    set inst [$driver getInst]
    set master [larger $families [$inst getMaster] 4]
    if {$master eq "" || [$inst isDoNotTouch]} {
      lappend left $name
      continue
    }
    resize $inst $master
    incr resized
  }
  return [list $split $resized $left]
}

# 2. Returns the number of drivers resized. `touched` is a dict of the nets to be routed again.
proc kit_fix::touched_drivers {block families touched fraction} {
  set resized 0
  set done {}
  foreach entry [slew_pins $block $fraction] {
    set net [[lindex $entry 0] getNet]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $done [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> drive] || $drive > 2} {
      continue
    }
    set master [larger $families [$inst getMaster] 2]
    if {$master eq ""} {
      continue
    }
    resize $inst $master
    dict set done [$inst getName] 1
    incr resized
  }
  return $resized
}

# Whether a register is on a path from an input or to an output port
proc kit_fix::on_port_path {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction==input"]
  if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $inputs -path_delay max]]} {
    return 1
  }
  return [expr {[llength [find_timing_paths -from $inst -to [all_outputs] -path_delay max]] > 0}]
}

# 3. Returns {groups registers}: pairs of clock buffers added and registers behind them. A register on a port
# path is left as it is, since sign-off holds those within 300 ps of the mean arrival, and so is one
# whose clock arrives within `room` of the latest register's, so that the tree's insertion does not grow.
proc kit_fix::useful_skew {block corner margin launch_slack room} {
  set driver [lib_cell sky130_fd_sc_hd__clkbuf_4]
  set delay [lib_cell sky130_fd_sc_hd__clkbuf_2]
  set units [$block getDbUnitsPerMicron]
  set port_registers 0
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  # The path ends go stale once the timer updates, so their pins are taken first
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -corner $corner] {
    lappend endpoints [$path_end pin]
  }
  set groups {}
  foreach endpoint $endpoints {
    set inst [get_cells -of_objects $endpoint]
    if {[on_port_path $inst]} {
      incr port_registers
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set clock [$db_inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    if {[get_property [sta_pin $clock] arrival_max_rise] > $latest - $room} {
      continue
    }
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < $launch_slack} {
      continue
    }
    dict set groups [[$clock getNet] getName] $db_inst $clock
  }
  set count 0
  set registers 0
  dict for {name members} $groups {
    set x 0
    set y 0
    set pins {}
    dict for {db_inst clock} $members {
      lassign [$db_inst getLocation] px py
      incr x $px
      incr y $py
      lappend pins [sta_pin $clock]
    }
    set size [dict size $members]
    set location [list [expr {double($x) / $size / $units}] [expr {double($y) / $size / $units}]]
    insert_buffer -net [sta_net [$block findNet $name]] -load_pins $pins -buffer_cell $driver \
      -location $location -buffer_name rtoh_kit_skew_buffer_${count}_a -net_name rtoh_kit_skew_net_${count}_a
    insert_buffer -net [sta_net [$block findNet $name]] -load_pins [lindex [get_pins -of_objects \
      [get_cells rtoh_kit_skew_buffer_${count}_a*] -filter "direction==input"] 0] -buffer_cell $delay \
      -location $location -buffer_name rtoh_kit_skew_buffer_${count}_b -net_name rtoh_kit_skew_net_${count}_b
    incr count
    incr registers $size
  }
  puts [format "rtoh kit fix: latest register clock arrival %.3f ns, %d port registers left out" $latest \
    $port_registers]
  return [list $count $registers]
}
