# Picture of the placed or routed level, without the power grid
set out $::env(FLOW_OUT)
read_db $out/$::env(IMAGE_STAGE).odb
set block [ord::get_db_block]

# The grid is dropped in this session only, so that the cells show.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

save_image -width 1400 $::env(FLOW_IMAGE)
