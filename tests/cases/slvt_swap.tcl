# A partition with every LVT and RVT buffer and inverter swapped to its
# SLVT twin, which takes the SLVT share far over the limit
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^((BUF|INV)\w+_ASAP7_75t_)(L|R)$} $name -> stem]} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped to SLVT"

write_db $::env(CASE_OUTPUT)
