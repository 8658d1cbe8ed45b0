# SCAN CLOCK PADDING

# In shift, SCAN_CLK reaches every flop through the test mux of its root. The roots' trees
# differ in depth, so the scan input of each test mux is delayed by a chain of delay cells
# (SCAN_CLOCK_PADS: a root and the list of its cells, sd1, sd2 or sd3 for
# sg13g2_dlygate4sd1_1 to sd3_1), sized so that all sinks arrive together. The functional
# inputs of those muxes are left alone. A tap on the CORE tree would not serve the clock
# mux's own flops: CORE comes out of their enables, and the timer cuts that loop at the
# CORE test mux.
source [file join [file dirname [info script]] repair_common.tcl]
set block [ord::get_db_block]
foreach {root pad_cells} $::env(SCAN_CLOCK_PADS) {
  set mux [$block findInst $root.u_cell]
  set masters {}
  foreach pad $pad_cells {
    set master [[ord::get_db] findMaster sg13g2_dlygate4${pad}_1]
    if {$master eq "NULL"} {
      error "scan clock pads: no delay cell $pad"
    }
    lappend masters $master
  }
  set scan_input [$mux findITerm A1]
  clock_chain [$scan_input getNet] [list $scan_input] $masters \
    [lrepeat [llength $masters] [$mux getLocation]] ${root}_scan_pad
  puts "scan clock of $root through [llength $pad_cells] delay cells: $pad_cells"
}
global_connect
