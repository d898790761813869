# Extracted parasitics of the routed rtoh at one corner
# Usage: HANDOFF_CORNER=ss_100C_1v60 HANDOFF_RCX=DIR HANDOFF_DB=6_final.odb HANDOFF_OUT=build/handoff/NAME \
#        openroad -exit scripts/write_spef.tcl
# DIR holds rules.openrcx.sky130A.{max,nom,min}.calibre: the kit's, or the kit update's scaled copies.

source [file join [file dirname [info script]] handoff_common.tcl]
handoff::require_env {HANDOFF_DB HANDOFF_OUT HANDOFF_CORNER HANDOFF_RCX}
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
if {![dict exists $handoff::corner_rc $corner]} {
  handoff::fail "HANDOFF_CORNER must be one of [dict keys $handoff::corner_rc]"
}
file mkdir $out/logs
handoff::read_database

# Rules of the corner's RC, as sign-off takes them
set rules [handoff::corner_rules $corner]
set models [regexp -all -line {^DensityModel\s+\d+} [handoff::read_text $rules]]
if {$models != 1} {
  handoff::fail "$rules has $models process corners, and this script assumes one"
}

# RCX leaves rtoh.totCap in the working folder
cd $out/logs
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $out/rtoh_$corner.spef.part

# An unrouted database gives no extraction data and no file
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set nets 0
set wired 0
if {[file exists $out/rtoh_$corner.spef.part]} {
  set channel [open $out/rtoh_$corner.spef.part r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> total]} {
      incr nets
      if {$total > 0} {
        incr wired
      }
    }
  }
  close $channel
}
puts "handoff: $routed routed signal nets, $nets nets in the SPEF, $wired with capacitance"
if {!$routed || $wired < 0.95 * $routed} {
  handoff::fail "extraction covers $wired of $routed routed nets"
}

file rename -force $out/rtoh_$corner.spef.part $out/rtoh_$corner.spef
puts "handoff: wrote rtoh_$corner.spef with [file tail $rules], [file size $out/rtoh_$corner.spef] bytes"
