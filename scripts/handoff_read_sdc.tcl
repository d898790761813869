# Reads a written hand-off SDC back on the block, where any warning fails
# Usage: HANDOFF_SDC=build/handoff/rtoh_shift.sdc HANDOFF_DB=6_final.odb openroad -exit scripts/handoff_read_sdc.tcl

source [file join [file dirname [info script]] handoff_common.tcl]
handoff::require_env {HANDOFF_DB HANDOFF_SDC RTOH_VIEWS PDK_ROOT}
handoff::read_corner ss_100C_1v60
handoff::read_database
source $handoff::root/flow/strict_sdc.tcl
read_sdc $::env(HANDOFF_SDC)

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {ctrl_clk line_clk}} {
  handoff::fail "[file tail $::env(HANDOFF_SDC)] defines clocks {$clocks}"
}
puts "handoff: [file tail $::env(HANDOFF_SDC)] reads back cleanly, clocks $clocks"
