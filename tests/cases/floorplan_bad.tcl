# A placed top with four floorplan faults, for the check's failure case:
# u_bank1 turned by 90 degrees, u_bank3 moved 6 um east (a channel of
# about 17 um), the first two north pins swapped, and the scan stage ahead
# of chain 5 taken off its port.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set bank [$block findInst u_bank1]
$bank setPlacementStatus PLACED
$bank setOrient R90

set bank [$block findInst u_bank3]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 6000}] $y

set first [lindex [[$block findBTerm {rr0_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {rr0_data[1]}] getBPins] 0]
set box_first [lindex [$first getBoxes] 0]
set box_second [lindex [$second getBoxes] 0]
set layer [$box_first getTechLayer]
set rect_first [list [$box_first xMin] [$box_first yMin] [$box_first xMax] [$box_first yMax]]
set rect_second [list [$box_second xMin] [$box_second yMin] [$box_second xMax] [$box_second yMax]]
odb::dbBox_destroy $box_first
odb::dbBox_destroy $box_second
odb::dbBox_create $first $layer {*}$rect_second
odb::dbBox_create $second $layer {*}$rect_first

foreach inst [$block getInsts] {
  if {[regexp {^scan_in_stage\\?\[5\\?\]} [$inst getName]]} {
    [$inst findITerm D] disconnect
  }
}

write_db $::env(CASE_OUTPUT)
