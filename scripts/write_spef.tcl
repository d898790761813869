# Extracted parasitics of the routed rtoh, one SPEF for each corner
# Usage: HANDOFF_DB=6_final.odb HANDOFF_OUT=build/handoff openroad -exit scripts/write_spef.tcl

source [file join [file dirname [info script]] handoff_common.tcl]
handoff::require_env {HANDOFF_DB HANDOFF_OUT FLOW_HOME}
set out $::env(HANDOFF_OUT)
file mkdir $out/logs
handoff::read_database

# Extraction
# The platform's rcx_patterns.rules holds a single process corner (one DensityModel, index 0), so there
# is no min or max RC to extract. Each corner gets the same nominal SPEF, and sign-off extracts its own.
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
if {![file readable $rules]} {
  handoff::fail "cannot read $rules"
}
set models [regexp -all -line {^DensityModel\s+\d+} [handoff::read_text $rules]]
if {$models != 1} {
  handoff::fail "$rules has $models process corners, and this script assumes one"
}

# RCX leaves rtoh.totCap in the working folder
cd $out/logs
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out/rtoh_nominal.spef.part

# An unrouted database gives no extraction data and no file
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set nets 0
set wired 0
if {[file exists $out/rtoh_nominal.spef.part]} {
  set channel [open $out/rtoh_nominal.spef.part r]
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

foreach corner $handoff::corners {
  file copy -force $out/rtoh_nominal.spef.part $out/rtoh_$corner.spef
  puts "handoff: wrote rtoh_$corner.spef (nominal RC), [file size $out/rtoh_$corner.spef] bytes"
}
file delete $out/rtoh_nominal.spef.part
