# Chain 2 loses its last link: scan_out[2] is driven from the scan input of the chain's
# last flop, so the chain shows one flop fewer than the stitching report lists.
lassign $argv input output

set file [open $input]
set text [read $file]
close $file

regexp {scan_out_gate_2 \(([^;]*);} $text gate
regexp {\.B\(([^()]*)\)} $gate link tail_q
foreach statement [split $text ";"] {
  if {[string first ".Q($tail_q)" $statement] >= 0} {
    regexp {\.SCD\(([^()]*)\)} $statement scan_data scan_input
  }
}
set edited [string map [list $link ".B($scan_input)"] $gate]
set text [string map [list $gate $edited] $text]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "scan_out_gate_2: B moved from $tail_q to $scan_input"
