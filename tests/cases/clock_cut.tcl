# A partition with the clock pin of one flop taken off the tree, so that
# the flop has no clock arrival
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flop [lindex [lsort -index 0 $flops] 0 1]
[$flop findITerm CLK] disconnect
puts "clock_cut: [$flop getName] has no clock"

write_db $::env(CASE_OUTPUT)
