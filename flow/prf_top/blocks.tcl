# Partitions at their places from the plan, rows cut around them, taps
set previous_stage floorplan
source $::env(FLOW_COMMON)/open.tcl

set plan [[odb::dbStringProperty_find $block top_plan] getValue]
foreach {name place} $plan {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Halo
# Rows stop short of every partition, so no cell blocks its edge pins.
set halo $::env(TOP_BLOCK_HALO)
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

write_db $out/blocks.odb
