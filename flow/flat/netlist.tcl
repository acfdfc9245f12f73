# Netlist of a level from its database, without the physical-only cells
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Taps, fill and decaps have no function and no Liberty at every corner.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: [$block getName] to $::env(NETLIST_OUT), [llength $physical] physical-only masters left out"
