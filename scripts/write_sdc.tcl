# Constraints of one mode for integration, as read on the finished block
# Usage: HANDOFF_MODE=func|shift HANDOFF_DB=6_final.odb HANDOFF_OUT=build/handoff openroad -exit scripts/write_sdc.tcl

source [file join [file dirname [info script]] handoff_common.tcl]
handoff::require_env {HANDOFF_DB HANDOFF_OUT HANDOFF_MODE RTOH_VIEWS PDK_ROOT}
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set source constraints/rtoh_$mode.sdc
if {![file readable $handoff::root/$source]} {
  handoff::fail "no $source"
}
file mkdir $out

# Reasons for the exceptions
# write_sdc drops every comment, so each exception gets its reason back from this list. An exception
# that matches no pattern stops the run, so a new one in the sources needs its reason here too.
set reasons {
  {^set_case_analysis 0 .*scan_(en|mode)}
  "Scan is off in functional mode, so the reset muxes take the synchronized resets and the clock gates
   follow their functional enables."
  {^set_case_analysis 1 .*scan_(en|mode)}
  "Scan shift. Every flop takes its scan input, the clock gates pass the clock, and each domain takes
   its reset straight from its pin, which is then timed as an ordinary input."
  {^set_max_delay -ignore_clock_latency -from \[get_clocks \{(line|ctrl)_clk\}\] -to \[get_clocks}
  "line_clk and ctrl_clk are asynchronous. Every path between them is a level into a two-flop
   synchronizer, or address and data held stable until the synchronized level is seen. Each is bounded
   by the line period so that the held words settle before their qualifier arrives."
  {^set_false_path -hold -from \[get_clocks \{(line|ctrl)_clk\}\] -to \[get_clocks}
  "No hold check between the two asynchronous clocks."
  {^set_max_delay -ignore_clock_latency -from .*_rst_n\}\]+ [0-9.]+$}
  "Both resets are asserted asynchronously and released through their own domain's synchronizer, so
   only the wire to each synchronizer is timed, within one line period."
  {^set_false_path -hold -from .*_rst_n\}\]+$}
  "No removal check on the resets, since the synchronizer's second stage absorbs a late release."
  {^set_timing_derate -cell_delay -(early|late) [0-9.]+ \[get_lib_cells \{\*/sky130_sram}
  "The SRAMs have a typical view only, so they get twice the derate of the cells."
}
set exception {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing|set_clock_groups|set_data_check)\M}

proc comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# All three corners, so that each port budget's reference register sits near the mean at every one
define_corners {*}$handoff::corners
foreach corner $handoff::corners {
  handoff::read_corner $corner 1
}
handoff::read_database
handoff::read_parasitics $handoff::corners 1

# Port budgets count from the mean clock arrival at the registers, which the SDC measures only once
# the tree is built
source $handoff::root/flow/strict_sdc.tcl
set ::clock_tree_built 1
cd $handoff::root
read_sdc $source
write_sdc -no_timestamp -digits 4 $out/rtoh_$mode.sdc.part

# Commands of the written file, continuation lines joined
set commands {}
set current {}
foreach line [split [handoff::read_text $out/rtoh_$mode.sdc.part] \n] {
  # The SRAM library's own name is not part of the constraint
  regsub {get_lib_cells \{[^/\}]*/} $line "get_lib_cells \{*/" line
  lappend current $line
  if {![string match {*\\} $line]} {
    lappend commands $current
    set current {}
  }
}

set text [list "# RTOH $mode mode for integration, written [handoff::origin] and the clock tree built"]
set seen [dict create]
set last_reason ""
set exceptions 0
foreach command $commands {
  set joined [regsub -all {\s+} [string map {"\\" " "} [join $command " "]] " "]
  set joined [string trim $joined]
  if {$joined ne "" && ![string match "#*" $joined]} {
    # The SRAM derates come once for each corner's copy of the library
    if {[dict exists $seen $joined]} {
      continue
    }
    dict set seen $joined 1
  }
  set reason ""
  foreach {pattern why} $reasons {
    if {[regexp $pattern $joined]} {
      set reason [regsub -all {\s+} $why " "]
      break
    }
  }
  if {[regexp $exception $joined]} {
    incr exceptions
    if {$reason eq ""} {
      handoff::fail "rtoh_$mode.sdc: no reason for '$joined'"
    }
  }
  if {$reason ne "" && $reason ne $last_reason} {
    lappend text {*}[comment $reason]
  }
  set last_reason $reason
  lappend text {*}$command
}
handoff::write_text $out/rtoh_$mode.sdc.part [join $text \n]
file rename -force $out/rtoh_$mode.sdc.part $out/rtoh_$mode.sdc
puts "handoff: wrote rtoh_$mode.sdc, [llength [dict keys $seen]] commands, $exceptions exceptions with reasons"
