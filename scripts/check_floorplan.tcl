# Holds a floorplanned or placed rtoh database, and the flow settings, to the floorplan and scan targets.
# Usage: CHECK_DB=file.odb openroad -exit scripts/check_floorplan.tcl
#        CHECK_DEF=file.def openroad -exit scripts/check_floorplan.tcl   (kit and SRAM LEFs read first)
# Exits 1 on any failed item. Only the scan chains may stay unchecked, before they are stitched.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report_item {verdict item text} {
  puts "$verdict $item: $text"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flow settings
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach name {MAX_ROUTING_LAYER MACRO_HALO PDN_TCL TAPCELL_TCL} {
  if {![dict exists $settings $name]} {
    report_item FAIL settings "flow/config.mk does not set $name"
  }
}

# Database
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_DEF)]} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
  read_def $::env(CHECK_DEF)
} else {
  error "check_floorplan: set CHECK_DB or CHECK_DEF"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round([dict get $settings MACRO_HALO] * [$block getDbUnitsPerMicron])}]

# Utilization
# The starting figure is kept in the database at the floorplan; a bare floorplan is measured here.
set property [odb::dbDoubleProperty_find $block rtoh_floorplan_utilization]
if {$property ne "NULL"} {
  set utilization [$property getValue]
} else {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}
set text [format "%.2f%% at the floorplan, target 44 +- 2" $utilization]
report_item [expr {abs($utilization - 44.0) <= 2.0 ? "PASS" : "FAIL"}] utilization $text

# SRAMs: orientation, inside the core, on the grid, apart
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 10} {
  report_item FAIL macros "[llength $srams] macros, expected 10"
}
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set before $failures
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    report_item FAIL orientation "$name is [$inst getOrient], only R0 and MX keep its met4 ring upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    report_item FAIL inside "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    report_item FAIL grid "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    report_item FAIL placed "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      report_item FAIL overlap "$name overlaps [$other getName]"
    }
  }
}
if {$failures == $before} {
  report_item PASS macros "[llength $srams] SRAMs upright, inside the core, on the grid and apart"
}

# Keep-outs: no row inside an SRAM's halo, soft blockages in the channels
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo \
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr crowded
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
report_item [expr {$crowded ? "FAIL" : "PASS"}] halo "$crowded rows reach into an SRAM halo of [um $halo] um"
report_item [expr {$soft >= 6 ? "PASS" : "FAIL"}] blockages "$soft soft blockages over the channels"

# Pin sides
proc expected_side {name} {
  foreach {pattern side} {west_* west east_* east north_* north south_* south reg_* south scan_* south
                          line_clk south ctrl_clk south line_rst_n south ctrl_rst_n south} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side none
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    }
  }
  if {$side ne [expected_side $name]} {
    lappend misplaced "$name ($side)"
  }
  if {$name in {line_clk ctrl_clk line_rst_n ctrl_rst_n}
      && [$box xMin] < [$die xMax] - 0.15 * [$die dx]} {
    lappend misplaced "$name (not at the south-east corner)"
  }
}
if {[llength $misplaced]} {
  report_item FAIL pins "[llength $misplaced] of $ports ports off their side: [lrange $misplaced 0 9]"
} else {
  report_item PASS pins "$ports ports on their sides"
}

# Routing layers and grid
set top [dict get $settings MAX_ROUTING_LAYER]
report_item [expr {$top eq "met4" ? "PASS" : "FAIL"}] layers "MAX_ROUTING_LAYER is $top, signals stay on met1 to met4"
set high 0
set top_level [[[[ord::get_db] getTech] findLayer met4] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
        break
      }
    }
  }
}
if {$high} {
  report_item FAIL layers "$high signal nets have wires above met4"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend layers [[$sbox getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {"met4" in $layers && "met5" in $layers} {
    report_item PASS grid "$net_name has straps on [join $layers {, }]"
  } else {
    report_item FAIL grid "$net_name has straps on {$layers}, expected met4 and met5"
  }
}

# Scan
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[regexp {__(s?e?df|dfbb)} [$master getName]]} {
    incr flops
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
}
report_item [expr {$flops == $scan_flops && $flops ? "PASS" : "FAIL"}] scan_flops "$scan_flops of $flops flops are scan flops"

# Chains: traced from each scan_in through buffers, at most 2,000 flops on one clock, every flop on one,
# none ending on a synchronizer's first stage, each ending on its own scan_out
set scan_flops_all {}
set stitched 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend scan_flops_all $inst
    if {[$scd getNet] ne "NULL"} {
      set stitched 1
    }
  }
}
if {!$stitched} {
  # Stitching follows global placement; only this item may stay open before it.
  puts "NOT CHECKED chains: chains not stitched yet"
} else {
  source $root/flow/scan.tcl
  set first_stages [scan::first_stages $scan_flops_all $root]
  set on_chain {}
  set clock_ports {}
  set order_lines {}
  for {set index 0} {$index < 10} {incr index} {
    if {[catch {scan::trace_chain $block $index} traced]} {
      report_item FAIL chains "chain $index: $traced"
      continue
    }
    lassign $traced flops port
    set clocks {}
    set position 0
    foreach inst $flops {
      set net [[$inst findITerm CLK] getNet]
      set name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {![dict exists $clock_ports $name]} {
        dict set clock_ports $name [expr {$net eq "NULL" ? "none" : [scan::clock_port $net]}]
      }
      lappend clocks [dict get $clock_ports $name]
      dict incr on_chain [$inst getName]
      lappend order_lines "$index $position [$inst getName]"
      incr position
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$index < 9 ? "line_clk" : "ctrl_clk"}]
    set length [llength $flops]
    set problems {}
    if {$length == 0 || $length > 2000} {
      lappend problems "$length flops"
    }
    if {$clocks ne $expected} {
      lappend problems "clocks {$clocks}, expected $expected"
    }
    if {$port ne "scan_out\[$index\]"} {
      lappend problems "ends on $port"
    }
    if {$length && [dict exists $first_stages [[lindex $flops end] getName]]} {
      lappend problems "ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    if {[llength $problems]} {
      report_item FAIL chains "chain $index: [join $problems {; }]"
    } else {
      report_item PASS chains "chain $index has $length flops on $clocks, ends on $port"
    }
  }
  set twice [llength [lmap {name count} $on_chain {expr {$count > 1 ? $name : [continue]}}]]
  set missing [expr {[llength $scan_flops_all] - [dict size $on_chain]}]
  report_item [expr {$twice || $missing ? "FAIL" : "PASS"}] chains \
    "[dict size $on_chain] of [llength $scan_flops_all] scan flops on a chain, $twice on more than one"
  if {[info exists ::env(CHECK_CHAINS_OUT)]} {
    set handle [open $::env(CHECK_CHAINS_OUT) w]
    puts $handle "chain position flop"
    puts $handle [join $order_lines "\n"]
    close $handle
    puts "chain order written to $::env(CHECK_CHAINS_OUT)"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all checked items passed"
