# NET NAMES

# A net may not share its name with an instance in the Verilog netlist. Nets that the
# flow's own scripts named after their driver get the suffix _net.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "net names: $renamed renamed"
write_db $::env(RESULTS_DIR)/5_route.odb
