# Before global placement: padding and, unless RTOH_B2_TILES is empty, the B2 accumulator tiles

source $::env(RTOH_ROOT)/flow/padding.tcl
if {[string trim $::env(RTOH_B2_TILES)] ne ""} {
  source $::env(RTOH_ROOT)/flow/b2_tiles.tcl
}
