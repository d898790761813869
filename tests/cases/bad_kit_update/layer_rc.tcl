# The kit update's layer RC with met5 raised by 15%, as met1 to met4 are, in place of 10%
source [file join $::env(KIT_UPDATE) layer_rc.tcl]
set_layer_rc -layer met5 -capacitance 1.772e-04 -resistance 1.781e-05
