# Cells that the kit update did not replace, and whether they kept their place, against 90%
# Usage: ECO_FROZEN=base/6_final.odb ECO_DESIGN=eco/6_final.odb ECO_REPLACEMENTS=replacements.txt \
#        openroad -exit scripts/eco_unmoved.tcl   (either design may be a DEF)

source [file join [file dirname [info script]] eco_common.tcl]
set eco::check unmoved
eco::require_env {ECO_FROZEN ECO_DESIGN ECO_REPLACEMENTS FLOW_HOME PDK_ROOT}
set limit_pct 90.0

set replaced_masters [dict create]
foreach row [eco::read_masters $::env(ECO_REPLACEMENTS) 2] {
  dict set replaced_masters {*}$row
}
set frozen [eco::read_design $::env(ECO_FROZEN)]
set design [eco::read_design $::env(ECO_DESIGN)]

# Utilization of both: cells, taps and SRAMs over the core
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__(fill|decap)_} [$master getName]]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    eco::fail "[$block getName] has no core area"
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}
puts [format "utilization: %.2f%% frozen, %.2f%% after the ECO (cells, taps and SRAMs over the core)" \
  [utilization $frozen] [utilization $design]]

# Frozen cells by name
set compared 0
set moved 0
set resized 0
set replaced 0
set unlisted 0
set removed 0
set left_out 0
set examples {}
set seen [dict create]
foreach inst [$frozen getInsts] {
  set master [$inst getMaster]
  if {![eco::has_signal $master]} {
    incr left_out
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  set after [$design findInst $name]
  if {$after eq "NULL"} {
    incr removed
    continue
  }
  set before_master [$master getName]
  set after_master [[$after getMaster] getName]
  if {[dict exists $replaced_masters $before_master] && $after_master ne $before_master} {
    incr replaced
    if {$after_master ne [dict get $replaced_masters $before_master]} {
      incr unlisted
    }
    continue
  }
  incr compared
  if {$after_master ne $before_master} {
    incr resized
  }
  if {[$after getLocation] ne [$inst getLocation] || [$after getOrient] ne [$inst getOrient]} {
    incr moved
    if {[llength $examples] < 10} {
      lappend examples $name
    }
  }
}

set added 0
foreach inst [$design getInsts] {
  if {[eco::has_signal [$inst getMaster]] && ![dict exists $seen [$inst getName]]} {
    incr added
  }
}

puts "unmoved: compared $compared, moved $moved, replaced $replaced, added $added, removed $removed"
puts "unmoved: $resized compared cells resized, $unlisted replaced cells not on their listed master, $left_out frozen cells without signal pins left out"
if {!$compared} {
  eco::fail "no cell to compare"
}
if {$moved} {
  puts "unmoved: moved cells include [lrange $examples 0 9]"
}
set share [expr {100.0 * ($compared - $moved) / $compared}]
puts [format "%s unmoved: %.2f%% of %d compared cells kept place and orientation, limit %.0f%%" \
  [expr {$share >= $limit_pct ? "PASS" : "FAIL"}] $share $compared $limit_pct]
if {$share < $limit_pct} {
  exit 1
}
