# Case analysis back on scan_en and test_mode, as the hi SDC has it (flow/pre_resize.tcl).
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The port net and the net behind its buffer must each drive eight pins at most.
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $loads] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set net [[$buffer findITerm X] getNet]
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  puts "post_resize: $port reaches [$net getName] with $count loads"
  if {$count > 8} {
    error "post_resize: [$net getName] drives $count pins"
  }
}
