# After global placement: the B2 tiles freed, then the scan chains

# Tiled flops may move again in legalization and repair
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "rtoh place: $freed tiled flops freed"

source $::env(RTOH_ROOT)/flow/scan_stitch.tcl
