source [file dirname [info script]]/place.tcl
source [file dirname [info script]]/spares.tcl
