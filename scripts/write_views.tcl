# Netlists and abstract LEF of rtoh for integration
# Usage: HANDOFF_DB=6_final.odb HANDOFF_OUT=build/handoff openroad -exit scripts/write_views.tcl

source [file join [file dirname [info script]] handoff_common.tcl]
handoff::require_env {HANDOFF_DB HANDOFF_OUT}
set out $::env(HANDOFF_OUT)
file mkdir $out
handoff::read_database
set ports [handoff::rtl_ports]
set supplies [handoff::supplies]
if {$supplies ne {VDD VSS}} {
  handoff::fail "supply ports are {$supplies}, expected VDD and VSS"
}

# Netlists
# Taps, fill and decaps have no signal pins, so the logic netlist leaves them out. The netlist with
# supplies keeps every cell, since LVS needs them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/rtoh.v.part
handoff::order_verilog $out/rtoh.v.part $ports {}
write_verilog -include_pwr_gnd $out/rtoh_pg.v.part
handoff::order_verilog $out/rtoh_pg.v.part $ports $supplies

# Abstract
write_abstract_lef $out/rtoh.lef.part
handoff::order_lef $out/rtoh.lef.part [handoff::port_bits $ports] $supplies

foreach name {rtoh.v rtoh_pg.v rtoh.lef} {
  file rename -force $out/$name.part $out/$name
  puts "handoff: wrote $name, [file size $out/$name] bytes"
}
