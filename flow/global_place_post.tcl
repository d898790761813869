# After global placement: SRAM registers, synthesis's buffer trees rebuilt by place, then the scan
# chains by location

source $::env(RTOH_ROOT)/flow/sram_registers.tcl
source $::env(RTOH_ROOT)/flow/tree_rebuild.tcl
source $::env(RTOH_ROOT)/flow/scan_stitch.tcl
