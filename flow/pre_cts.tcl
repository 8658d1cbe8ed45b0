# CLOCK INVERTERS

# The stock flow clones clock inverters next to their flops before the tree is built.
# On this block clock_tree_synthesis then crashes (signal 11 in checkFanoutPreamble), so
# the step is skipped. The only clock inverters feed the clock mux's falling-edge flops,
# which sit by the clock pins already.
proc ::repair_clock_inverters {args} {
  puts "repair_clock_inverters skipped"
}

source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] gate_clone.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
