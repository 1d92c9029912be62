# UNIQUE NAMES
# The trunk hooks name each buffer after the net it drives. A Verilog netlist cannot hold a cell and a wire of
# one name, so such cells take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "unique names: $renamed cells renamed"
