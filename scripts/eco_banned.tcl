# Instances of the kit update's banned masters in a design, which must be none
# Usage: ECO_DESIGN=6_final.odb|file.def ECO_BANNED=banned_masters.txt openroad -exit scripts/eco_banned.tcl

source [file join [file dirname [info script]] eco_common.tcl]
set eco::check banned
eco::require_env {ECO_DESIGN ECO_BANNED FLOW_HOME PDK_ROOT}
set block [eco::read_design $::env(ECO_DESIGN)]
set db [[$block getChip] getDb]

# A name that no library holds would never match, so it stops the check
set banned [dict create]
foreach row [eco::read_masters $::env(ECO_BANNED) 1] {
  set name [lindex $row 0]
  if {[$db findMaster $name] eq "NULL"} {
    eco::fail "$name is listed but is in no library of the design"
  }
  dict set banned $name 0
}

set total 0
set found {}
foreach inst [$block getInsts] {
  incr total
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} {
    dict incr banned $name
    lappend found [$inst getName]
  }
}
if {!$total} {
  eco::fail "no instance in $::env(ECO_DESIGN)"
}

puts "banned: [dict size $banned] masters listed, $total instances in [file tail $::env(ECO_DESIGN)]"
if {[llength $found]} {
  set counts {}
  dict for {name count} $banned {
    if {$count} {
      lappend counts "$name $count"
    }
  }
  puts "FAIL banned: [llength $found] instances of banned masters: [join $counts {, }]"
  puts "FAIL banned: first instances [lrange $found 0 9]"
  exit 1
}
puts "PASS banned: no instance of a banned master"
