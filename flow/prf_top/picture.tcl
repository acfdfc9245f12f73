# Picture of the placed top, without the power grid
set stage place
if {[info exists ::env(TOP_PICTURE_STAGE)]} {
  set stage $::env(TOP_PICTURE_STAGE)
}
read_db $::env(FLOW_OUT)/$stage.odb
set block [ord::get_db_block]

# The grid is dropped in this session only, so that the cells show.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width 4000 $::env(FLOW_IMAGE)
