# Procedures shared by the kit update's checks

namespace eval eco {
  variable check eco

  proc fail {text} {
    variable check
    puts "FAIL $check: $text"
    exit 1
  }

  proc require_env {names} {
    foreach name $names {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
      }
    }
  }

  # A routed database, or a DEF on the kit's and the SRAM's LEFs, each in a database of its own so that
  # two designs can be compared in one session
  proc read_design {path} {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[file extension $path] eq ".odb"} {
      odb::read_db $db $path
    } else {
      set platform $::env(FLOW_HOME)/platforms/sky130hd
      foreach lef [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef] {
        if {[odb::read_lef $db $lef] eq "NULL"} {
          fail "cannot read $lef"
        }
      }
      odb::read_def [$db getTech] $path
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
      fail "no design in $path"
    }
    return [$chip getBlock]
  }

  # Lines of a master list with the given number of names each; blank lines and # comments are skipped
  proc read_masters {path words} {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
    set channel [open $path]
    set rows {}
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      set line [string trim [regsub {#.*$} $line ""]]
      if {$line eq ""} {
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != $words || [lsearch -not -regexp $fields {^sky130_fd_sc_hd__\w+$}] >= 0} {
        close $channel
        fail "[file tail $path] line $number should hold $words cell [expr {$words == 1 ? "name" : "names"}]: $line"
      }
      lappend rows $fields
    }
    close $channel
    if {![llength $rows]} {
      fail "[file tail $path] names no cell"
    }
    return $rows
  }

  # Taps, fill and decaps have only supply pins, and are left out of every count
  proc has_signal {master} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        return 1
      }
    }
    return 0
  }
}
