# Scan chains by location, on a placed database (POST_GLOBAL_PLACE_TCL, or flow/scan_place.tcl)

source $::env(RTOH_ROOT)/flow/scan.tcl

set block [ord::get_db_block]
set scan_root $::env(RTOH_ROOT)

# Scan flops by clock port
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [scan::driver $net]
    if {$source ne "NULL" && ![scan::tie_cell [$source getInst]]} {
      utl::error FLW 956 "rtoh scan: [$inst getName]/$pin is on [$net getName]; chains are stitched already"
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 957 "rtoh scan: [$inst getName] has no clock"
  }
  if {![dict exists $domains [$clock_net getName]]} {
    dict set domains [$clock_net getName] [scan::clock_port $clock_net]
  }
  set port [dict get $domains [$clock_net getName]]
  if {$port ni {line_clk ctrl_clk}} {
    utl::error FLW 958 "rtoh scan: [$inst getName] is clocked from '$port', neither line_clk nor ctrl_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set first_stages [scan::first_stages [lmap entry [concat {*}[dict values $flops]] {lindex $entry 0}] $scan_root]

# Chains 0 to 8 in equal bands of line_clk flops from south to north, chain 9 on ctrl_clk
set line [lsort -real -index 2 [dict get $flops line_clk]]
set size [expr {int(ceil([llength $line] / double($scan::line_chains)))}]
set chains {}
for {set chain 0} {$chain < $scan::line_chains} {incr chain} {
  lappend chains [lrange $line [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
lappend chains [dict get $flops ctrl_clk]

# No chain ends on a synchronizer's first stage: the nearest other flop takes the end
set orders {}
foreach entries $chains {
  set order [lmap entry [scan::band_order $entries] {lindex $entry 0}]
  if {[llength $order] > $scan::max_length || ![llength $order]} {
    utl::error FLW 959 "rtoh scan: a chain of [llength $order] flops"
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 960 "rtoh scan: a chain holds only synchronizer first stages"
  }
  set last [lindex $order $index]
  lappend orders [linsert [lreplace $order $index $index] end $last]
}

# Enable, chains and outputs
set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  utl::error FLW 961 "rtoh scan: no net on scan_en"
}
set enable_pins {}
foreach entry [concat {*}[dict values $flops]] {
  set sce [[lindex $entry 0] findITerm SCE]
  if {[$sce getNet] ne "NULL"} {
    set source [scan::driver [$sce getNet]]
    $sce disconnect
    if {$source ne "NULL"} {
      scan::drop_idle_tie $block [$source getInst]
    }
  }
  lappend enable_pins [list $sce {*}[lrange $entry 1 2]]
}
scan::fanout_tree $block [$enable getNet] $enable_pins scan_en
global_connect
for {set chain 0} {$chain < [llength $orders]} {incr chain} {
  set order [lindex $orders $chain]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      set source [scan::driver [$scd getNet]]
      $scd disconnect
      if {$source ne "NULL"} {
        scan::drop_idle_tie $block [$source getInst]
      }
    }
  }
  scan::stitch $block $chain $order
  puts "rtoh scan: chain $chain has [llength $order] flops on [expr {$chain < $scan::line_chains ? "line_clk" : "ctrl_clk"}]"
}

# Chain order for the shift simulation
if {[info exists ::env(RTOH_SCAN_CHAINS)]} {
  set handle [open $::env(RTOH_SCAN_CHAINS) w]
  puts $handle "chain position flop"
  for {set chain 0} {$chain < [llength $orders]} {incr chain} {
    set position 0
    foreach inst [lindex $orders $chain] {
      puts $handle "$chain $position [$inst getName]"
      incr position
    }
  }
  close $handle
  puts "rtoh scan: chain order in $::env(RTOH_SCAN_CHAINS)"
}
