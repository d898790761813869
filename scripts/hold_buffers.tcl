# Area of the hold buffers as a share of the standard-cell area, against 8%
# Usage: HOLD_DB=6_final.odb openroad -exit scripts/hold_buffers.tcl
#        HOLD_DEF=file.def openroad -exit scripts/hold_buffers.tcl   (kit and SRAM LEFs read first)
#        HOLD_BEFORE_DB=3_place.odb as well: only cells absent there count
#        HOLD_FROZEN=base/6_final.odb (or a DEF) after the kit update: the cells that replace the frozen
#        design's delay cells count too
# Hold repair names its cells hold<N>. Exits 1 above 8%, or when nothing can be measured.

set limit_pct 8.0

proc fail {text} {
  puts "FAIL hold_buffers: $text"
  exit 1
}

if {[info exists ::env(HOLD_DB)]} {
  if {![file readable $::env(HOLD_DB)]} {
    fail "cannot read $::env(HOLD_DB)"
  }
  read_db $::env(HOLD_DB)
} elseif {[info exists ::env(HOLD_DEF)]} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_def $::env(HOLD_DEF)
} else {
  fail "set HOLD_DB or HOLD_DEF"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in the input"
}

# Cells present before repair, when a database from before it is given
set before {}
if {[info exists ::env(HOLD_BEFORE_DB)]} {
  if {![file readable $::env(HOLD_BEFORE_DB)]} {
    fail "cannot read $::env(HOLD_BEFORE_DB)"
  }
  set earlier [odb::dbDatabase_create]
  odb::read_db $earlier $::env(HOLD_BEFORE_DB)
  foreach inst [[[$earlier getChip] getBlock] getInsts] {
    dict set before [$inst getName] 1
  }
}

# Delay cells of the frozen design, by name
# The kit update bans every dlygate and dlymetal cell, and the ECO swaps each in place, so the cell
# under that name is still a hold fix whether or not the name starts with hold. The line clock's own
# delay cells are clkdlybuf4s, which the update allows.
set delay_cells {}
if {[info exists ::env(HOLD_FROZEN)]} {
  source [file join [file dirname [info script]] eco_common.tcl]
  set eco::check hold_buffers
  foreach inst [[eco::read_design $::env(HOLD_FROZEN)] getInsts] {
    if {[regexp {__(dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      dict set delay_cells [$inst getName] 1
    }
  }
  if {![dict size $delay_cells]} {
    fail "no delay cell in $::env(HOLD_FROZEN)"
  }
}

# Standard cells without fill, decap and taps
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set replacing 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" || [regexp {__(fill|decap|tapvpwrvgnd|diode)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $delay_cells [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr replacing
  } elseif {[string match hold* [$inst getName]] && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $name]
      && ![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  fail "no standard cells in the input"
}

set share [expr {100.0 * $hold_area / $cell_area}]
if {[dict size $delay_cells]} {
  puts [format "hold buffers: %d cells, %d in place of the frozen design's %d delay cells, %.1f um2 of %.1f um2 standard-cell area" \
    $hold_count $replacing [dict size $delay_cells] $hold_area $cell_area]
} else {
  puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area" $hold_count $hold_area $cell_area]
}
if {$share > $limit_pct} {
  puts [format "FAIL hold_buffers: %.2f%%, limit %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS hold_buffers: %.2f%%, limit %.0f%%" $share $limit_pct]
