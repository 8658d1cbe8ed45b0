# The final extraction takes the technology LEF's via resistances, as sign-off's does.
source [file join [file dirname [info script]] cut_resistances.tcl]
puts "final: [cut_resistances $::env(TECH_LEF)] cut layers take the LEF's via resistance"
