# Before the clock tree: padding, reset trees, SRAM clock pins off line_clk and the line-clock tree

source $::env(RTOH_ROOT)/flow/padding.tcl
source $::env(RTOH_ROOT)/flow/scan.tcl
set block [ord::get_db_block]

# Reset trees
# repair_design strings the reset pins behind a chain of buf_16 cells, 20 deep on the line reset, which
# misses recovery from scan_mode by 2 ns. Each reset net with more than 200 pins below its buffers is
# laid out again as a tree by location, and its upper nets repaired. The tree is built after placement
# repair, so nothing repairs its tile nets: on route-1, tiles of 81 pins behind a buf_8 carried 935 fF
# and gave 2.25 ns of slew at ss_100C_1v60 against the 0.75 ns limit. Tiles now hold 24 pins behind a
# buf_16 (about 280 fF at route-1's 11.5 fF a pin), and the tile nets are repaired too.
set roots {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set source [scan::driver $net]
      if {$source eq "NULL" || ![scan::passes_through [$source getInst]]} {
        break
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
    dict set roots [$net getName] $net
  }
}
set rebuilt {}
set reset_index 0
dict for {name root} $roots {
  set leaves {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan::passes_through $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend leaves [list $iterm {*}[scan::center $inst]]
      }
    }
  }
  if {[llength $leaves] <= 200} {
    continue
  }
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  scan::fanout_tree $block $root $leaves "reset_tree_$reset_index" 24 sky130_fd_sc_hd__buf_16
  puts "rtoh cts: reset net $name, [llength $leaves] pins, [llength $buffers] buffers replaced by a tree"
  lappend rebuilt "reset_tree_$reset_index"
  incr reset_index
}
global_connect
estimate_parasitics -placement
foreach net [$block getNets] {
  foreach prefix $rebuilt {
    if {[string match ${prefix}_root [$net getName]] || [string match ${prefix}_column_* [$net getName]]
        || [string match ${prefix}_tile_* [$net getName]]} {
      rsz::repair_net_cmd [get_nets [$net getName]] 0 0 0
    }
  }
}

# Synchronizer stages
# The hold repair after the tree put a dlygate4sd3_1 between the two stages of u_request_sync and of
# u_ctrl_alive_sync (111d6bf): the stages sat on two join branches whose clocks reached them 0.14 ns
# apart at ff, which left +0.13 ns of hold against the flow's 0.2 ns margin. A delay there takes
# resolution time from the synchronizer, and the floorplan check stops on it. So the net from each stage
# to the next carries only that stage's D and is dont_touch, and any other load of the stage's output,
# such as the next flop's scan input, moves behind a buf_2 of its own beside the stage, where the hold
# repair can still pad that path. The hold between the stages keeps its slack without the margin.
set sync_flops [lmap inst [$block getInsts] {
  expr {[regexp {__s?e?df} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set sync_split 0
set sync_nets 0
set sync_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
dict for {name unused} [scan::first_stages $sync_flops $::env(RTOH_ROOT)] {
  set stage [$block findInst $name]
  regsub {\.[^.]*$} $name . group
  foreach pin {Q Q_N} {
    set output [$stage findITerm $pin]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set next {}
    set others {}
    foreach load [$net getITerms] {
      if {[$load getInst] eq $stage} {
        continue
      }
      if {[[$load getMTerm] getName] eq "D" && [string first $group [[$load getInst] getName]] == 0} {
        lappend next $load
      } else {
        lappend others $load
      }
    }
    if {![llength $next]} {
      continue
    }
    if {[llength $others] || [llength [$net getBTerms]]} {
      if {[llength [$net getBTerms]]} {
        utl::error FLW 972 "rtoh cts: synchronizer stage $name drives a port"
      }
      incr sync_split
      set side [odb::dbNet_create $block "rtoh_sync_side_$sync_split"]
      set buffer [odb::dbInst_create $block $sync_master "rtoh_sync_side_buffer_$sync_split"]
      foreach load $others {
        $load disconnect
        $load connect $side
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $side
      set box [$stage getBBox]
      $buffer setLocation [$box xMax] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    $net setDoNotTouch 1
    incr sync_nets
  }
}
global_connect
puts "rtoh cts: $sync_nets synchronizer stage nets dont_touch, $sync_split side loads moved behind a buffer"

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked them far ahead of the flops. Their
# pins leave line_clk here and join a leaf net near each macro after the tree (flow/cts_post.tcl).
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 970 "rtoh cts: [$inst getName]/$pin is on no net"
    }
    lappend loose [$inst getName] $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set property [odb::dbStringProperty_find $block rtoh_sram_clock_pins]
if {$property eq "NULL"} {
  odb::dbStringProperty_create $block rtoh_sram_clock_pins $loose
} else {
  $property setValue $loose
}
puts "rtoh cts: [expr {[llength $loose] / 3}] SRAM clock pins off the tree"

# Line-clock tree of our own (flow/clock_trunk.tcl), unless the stock builder is to build it
if {$::env(RTOH_CLOCK_TRUNK)} {
  source $::env(RTOH_ROOT)/flow/clock_trunk.tcl
}
