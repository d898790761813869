# Procedures shared by the hand-off writers

namespace eval handoff {
  variable root [file normalize [file join [file dirname [info script]] ..]]
  variable corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
  variable corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
  variable sram sky130_sram_2kbyte_1rw1r_32x512_8

  # Some writers change folder
  foreach name {HANDOFF_DB HANDOFF_OUT HANDOFF_RCX HANDOFF_LAYER_RC RTOH_VIEWS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set ::env($name) [file normalize $::env($name)]
    }
  }

  proc fail {text} {
    puts "FAIL handoff: $text"
    exit 1
  }

  proc require_env {names} {
    foreach name $names {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
      }
    }
  }

  proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
  }

  proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }

  # Kit Liberty and the flow's SRAM copy, for one corner or for several named ones
  proc read_corner {corner {named 0}} {
    variable sram
    set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    set sram_lib $::env(RTOH_VIEWS)/$sram.lib
    foreach file [list $kit $sram_lib] {
      if {![file readable $file]} {
        fail "cannot read $file"
      }
      if {$named} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }

  # Extraction rules of a corner in HANDOFF_RCX
  proc corner_rules {corner} {
    variable corner_rc
    set rules $::env(HANDOFF_RCX)/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
    if {![file readable $rules]} {
      fail "cannot read $rules"
    }
    return $rules
  }

  proc read_database {} {
    if {![file readable $::env(HANDOFF_DB)]} {
      fail "cannot read $::env(HANDOFF_DB)"
    }
    read_db $::env(HANDOFF_DB)
  }

  # Parasitics: the extracted SPEF of each corner, or placement estimates for a database that is not
  # routed yet (HANDOFF_PARASITICS=placement)
  proc read_parasitics {corners {named 0}} {
    set source [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "spef"}]
    switch $source {
      spef {
        foreach corner $corners {
          set spef $::env(HANDOFF_OUT)/rtoh_$corner.spef
          if {![file readable $spef]} {
            fail "cannot read $spef"
          }
          if {$named} {
            read_spef -corner $corner $spef
          } else {
            read_spef $spef
          }
        }
      }
      placement {
        # The kit update's layer RC replaces the platform's after the ECO
        if {[info exists ::env(HANDOFF_LAYER_RC)] && $::env(HANDOFF_LAYER_RC) ne ""} {
          source $::env(HANDOFF_LAYER_RC)
        } else {
          source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        }
        estimate_parasitics -placement
        puts "handoff: placement parasitics, so these views are for development only"
      }
      default {
        fail "HANDOFF_PARASITICS must be spef or placement, not $source"
      }
    }
  }

  # Source of a view, for its header: the database with its variant folder, and the rules' folder
  proc origin {} {
    set database [file join {*}[lrange [file split $::env(HANDOFF_DB)] end-1 end]]
    if {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) eq "placement"} {
      return "from $database with placement parasitics"
    }
    require_env HANDOFF_RCX
    return "from $database with parasitics extracted by the rules in $::env(HANDOFF_RCX)"
  }

  # Ports of module rtoh in rtl/rtoh.v, in order: {name direction msb lsb}, msb and lsb empty for a scalar
  proc rtl_ports {} {
    variable root
    set ports {}
    set inside 0
    foreach line [split [read_text $root/rtl/rtoh.v] \n] {
      if {!$inside} {
        set inside [regexp {^\s*module\s+rtoh\M} $line]
        continue
      }
      if {[regexp {^\s*\);} $line]} {
        break
      }
      if {![regexp {^\s*(input|output|inout)\M} $line]} {
        continue
      }
      if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*,?\s*(?://.*)?$} \
              $line -> direction msb lsb name]} {
        fail "cannot read the port declaration '[string trim $line]' in rtl/rtoh.v"
      }
      lappend ports [list $name $direction $msb $lsb]
    }
    if {![llength $ports]} {
      fail "no ports of module rtoh in rtl/rtoh.v"
    }
    return $ports
  }

  # Every bit's name, buses from the first index written to the last
  proc port_bits {ports} {
    set bits {}
    foreach port $ports {
      lassign $port name direction msb lsb
      if {$msb eq ""} {
        lappend bits $name
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
      }
    }
    return $bits
  }

  # Supply ports of the block, power first
  proc supplies {} {
    set power {}
    set ground {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      switch [$bterm getSigType] {
        POWER {lappend power [$bterm getName]}
        GROUND {lappend ground [$bterm getName]}
      }
    }
    return [concat [lsort $power] [lsort $ground]]
  }

  proc same_set {found expected what} {
    set missing {}
    set extra {}
    foreach name $expected {
      if {$name ni $found} {
        lappend missing $name
      }
    }
    foreach name $found {
      if {$name ni $expected} {
        lappend extra $name
      }
    }
    if {[llength $missing] || [llength $extra]} {
      fail "$what: missing [lrange $missing 0 9], not in the RTL [lrange $extra 0 9]"
    }
  }

  # Module header and port declarations of a write_verilog netlist in RTL order, supplies last
  proc order_verilog {file ports supplies} {
    set lines [split [read_text $file] \n]
    set first [lsearch -regexp $lines {^module\s+rtoh\s*\(}]
    if {$first < 0} {
      fail "$file has no module rtoh"
    }
    set last [lsearch -start $first -regexp $lines {\);\s*$}]
    set names [regexp -all -inline {[^\s,();]+} [regsub {^module\s+rtoh} [join [lrange $lines $first $last] " "] ""]]
    set declarations [dict create]
    set end [expr {$last + 1}]
    while {[regexp {^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+);} [lindex $lines $end] -> direction name]} {
      dict set declarations $name [lindex $lines $end]
      incr end
    }
    set order [concat [lmap port $ports {lindex $port 0}] $supplies]
    same_set $names $order "$file module header"
    same_set [dict keys $declarations] $order "$file port declarations"

    set header "module rtoh ([join $order ",\n    "]);"
    set body [lmap name $order {dict get $declarations $name}]
    write_text $file [join [concat [lrange $lines 0 [expr {$first - 1}]] [list $header] $body \
      [lrange $lines $end end]] \n]
  }

  # PIN blocks of an abstract LEF in RTL bit order, supplies last
  proc order_lef {file bits supplies} {
    set lines [split [read_text $file] \n]
    set blocks [dict create]
    set kept {}
    set place -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {![regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
        lappend kept $line
        continue
      }
      set end [lsearch -start $index -regexp $lines "^\\s*END\\s+[regsub -all {\W} $name {\\&}]\\s*\$"]
      if {$end < 0} {
        fail "$file: PIN $name has no END"
      }
      if {$place < 0} {
        set place [llength $kept]
      }
      dict set blocks $name [lrange $lines $index $end]
      set index $end
    }
    set order [concat $bits $supplies]
    same_set [dict keys $blocks] $order "$file PIN blocks"

    set pins {}
    foreach name $order {
      lappend pins {*}[dict get $blocks $name]
    }
    write_text $file [join [concat [lrange $kept 0 [expr {$place - 1}]] $pins [lrange $kept $place end]] \n]
  }
}
