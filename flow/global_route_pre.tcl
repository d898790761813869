# Before global routing: padding, met1 room and layer adjustments

source $::env(RTOH_ROOT)/flow/padding.tcl

# Met1 obstructions where the kit update's replacements will carry met1 (flow/kit_room.tcl)
source $::env(RTOH_ROOT)/flow/kit_room.tcl
kit_room_reserve

# Layer adjustments
# They are set here and not in FASTROUTE_TCL, because the placer reads that file too and would inflate
# every cell by them. At 0.45, 0.35, 0.1 and 0.1 the middle band overflowed by over 160,000 tracks
# and did not improve over ten iterations, so met1 and met2 keep more of their tracks.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Trunk rule
# The spine and express chain of the line clock get their double width and spacing at the end of the
# slew stage, after the last incremental global route of the flow (flow/trunk_rule.tcl). A later session
# that reads a database which has it keeps it.
