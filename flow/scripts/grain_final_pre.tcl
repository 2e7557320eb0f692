# the partition's finish stage: the layer values of final_pre.tcl, then the ECO stage on the routed database
source [file join [file dirname [info script]] final_pre.tcl]
source [file join [file dirname [info script]] route_eco.tcl]
