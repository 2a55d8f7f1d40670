# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021). These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# UNIQUE NAMES
# Verilog gives cells and nets one name space. A net that bears the name of a cell (the clock pad loop
# names each pad buffer and its input net alike) is renamed before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name "${name}_net"
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "unique names: $renamed nets renamed"
