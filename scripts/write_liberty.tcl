# Timing model of rtoh at one corner, in functional mode
# Usage: HANDOFF_CORNER=ss_100C_1v60 HANDOFF_DB=6_final.odb HANDOFF_OUT=build/handoff openroad -exit scripts/write_liberty.tcl
# Reads HANDOFF_OUT/rtoh_func.sdc, and the corner's SPEF unless HANDOFF_PARASITICS=placement.

source [file join [file dirname [info script]] handoff_common.tcl]
handoff::require_env {HANDOFF_DB HANDOFF_OUT HANDOFF_CORNER RTOH_VIEWS PDK_ROOT}
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
if {$corner ni $handoff::corners} {
  handoff::fail "HANDOFF_CORNER must be one of $handoff::corners"
}
file mkdir $out/logs

# One corner alone
# With several corners loaded, the model of the fast one gets the slow clock-to-output.
handoff::read_corner $corner
handoff::read_database
handoff::read_parasitics [list $corner]
set ports [handoff::rtl_ports]
set supplies [handoff::supplies]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]

# Constraints without the port drivers
# write_timing_model sets the port delays, loads and derates aside but keeps set_driving_cell, and the
# buffer on line_clk would add its delay into the clock tree and every arc.
set functional $out/rtoh_func.sdc
if {![file readable $functional]} {
  handoff::fail "cannot read $functional"
}
set kept {}
set dropped 0
foreach line [split [handoff::read_text $functional] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set model_sdc $out/logs/rtoh_func_model_$corner.sdc
handoff::write_text $model_sdc [join $kept \n]
puts "handoff: $dropped set_driving_cell commands left out of the model's constraints"
source $handoff::root/flow/strict_sdc.tcl
read_sdc $model_sdc
report_clock_latency -digits 3

set part $out/rtoh_$corner.lib.part
# The model stays loaded under the name it is written with, so it gets its final name only in the file
# and the read-back below is a true one
write_timing_model -library_name rtoh_${corner}_session -cell_name rtoh $part

# Library and cell groups
# The model gives the supplies as plain inputs and the sum of the cell areas as its area. They become
# pg_pin groups and the die's area, and the pins follow the RTL's order.
set lines [split [handoff::read_text $part] \n]
set cell [lsearch -regexp $lines {^\s*cell\s*\(\s*"?rtoh"?\s*\)\s*\{}]
set voltage [lsearch -regexp -inline $lines {^\s*nom_voltage\s*:}]
if {$cell < 0 || ![regexp {:\s*([0-9.]+)} $voltage -> nominal]} {
  handoff::fail "$part has no cell rtoh or no nominal voltage"
}

proc braces {line} {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

set attributes {}
set groups [dict create]
set index [expr {$cell + 1}]
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {[regexp {^\s*\}\s*$} $line]} {
    break
  }
  if {![regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
    if {[regexp {\{} $line]} {
      handoff::fail "$part: unexpected group in cell rtoh: $line"
    }
    lappend attributes [regsub {^(\s*area\s*:\s*)[0-9.]+.*$} $line [format {\1%.3f;} $die_area]]
    incr index
    continue
  }
  set depth [braces $line]
  set end $index
  while {$depth > 0} {
    incr end
    if {$end >= [llength $lines]} {
      handoff::fail "$part: group $name is not closed"
    }
    incr depth [braces [lindex $lines $end]]
  }
  dict set groups $name [lrange $lines $index $end]
  set index [expr {$end + 1}]
}
set cell_end $index

set names [lmap port $ports {lindex $port 0}]
set pg_pins {}
foreach supply $supplies type {primary_power primary_ground} {
  lappend pg_pins "    pg_pin (\"$supply\") \{" "      voltage_name : \"$supply\";" "      pg_type : $type;" "    \}"
  dict unset groups $supply
}
handoff::same_set [dict keys $groups] $names "$part pin and bus groups"
set pins {}
foreach name $names {
  lappend pins {*}[dict get $groups $name]
}

set library {}
foreach line [lrange $lines 0 [expr {$cell - 1}]] {
  regsub {^library\s*\(\s*"?rtoh_\w+_session"?\s*\)} $line "library (rtoh_$corner)" line
  regsub {^(\s*comment\s*:\s*)"";} $line "\\1\"rtoh at $corner in functional mode, [handoff::origin]\";" line
  lappend library $line
  if {$line eq $voltage} {
    lappend library "  voltage_map ([lindex $supplies 0], $nominal);" "  voltage_map ([lindex $supplies 1], 0.0);"
  }
}
handoff::write_text $part [join [concat $library [lrange $lines $cell $cell] $attributes $pg_pins $pins \
  [lrange $lines $cell_end end]] \n]

# The result must read back
read_liberty $part
set library_cell [get_lib_cells -quiet rtoh_$corner/rtoh]
if {$library_cell eq ""} {
  handoff::fail "rtoh_$corner/rtoh did not read back"
}
puts "handoff: rtoh_$corner.lib reads back with [llength [get_lib_pins rtoh_$corner/rtoh/*]] pins"

# Clock tree paths that the model carries
set text [handoff::read_text $part]
foreach clock {line_clk ctrl_clk} {
  if {![regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $text -> group]} {
    handoff::fail "$part has no pin group $clock"
  }
  set paths {}
  foreach {all type rise fall} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $group] {
    lappend paths "$type rise $rise fall $fall"
  }
  puts "handoff: rtoh_$corner.lib $clock clock tree path: [expr {[llength $paths] ? [join $paths ", "] : "none"}]"
}
file rename -force $part $out/rtoh_$corner.lib
puts "handoff: wrote rtoh_$corner.lib, [llength $names] ports, area [format %.0f $die_area] um2"
