# the top's finish stage: the layer values of final_pre.tcl, then the ECO stage on the routed database
# with the top's own edits (flow/scripts/top_eco_edits.tcl)
source [file join [file dirname [info script]] final_pre.tcl]
set ::route_eco_edits [file join [file dirname [info script]] top_eco_edits.tcl]
source [file join [file dirname [info script]] route_eco.tcl]
