# Placement blockages under the core grid's M7 straps
# The core grid joins each cell rail to each M7 strap of its net by a via
# stack from M2 to M7. Its M3 and M4 pads are about 0.5 um wide, across
# the M3 tracks, at every row boundary under the strap, so a cell under a
# strap has its pins boxed in between pads. With cells there, the top's
# detailed route of commit 4e55a7c kept 46 markers after its seventh
# iteration, 45 of them M3 shorts or spacing against those pads, and the
# router's next (stubborn tiles) pass was killed at 45 GB, three times.
# Cells keep a site clear of each strap's edge. The blockages stand from
# global placement to the end of the global-route stage, except while the
# clock tree is built (cts.tcl), and again around the ECO's legalization.
# They are taken out before fill, which leaves blocked sites empty.
proc core_strap_columns {block} {
  set dbu [$block getDbUnitsPerMicron]
  # The rename grid's own M7 straps stay over that partition and its halo,
  # and reach no cell rail.
  set halo [expr {round(($::env(TOP_BLOCK_HALO) + 0.5) * $dbu)}]
  set rename {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "prf_rename"} {
      set box [$inst getBBox]
      set rename [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  if {$rename eq {}} {
    error "strap blockages: no prf_rename instance"
  }
  lassign $rename rx0 ry0 rx1 ry1
  set columns {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && [$box yMin] >= $ry0 && [$box yMax] <= $ry1} {
          continue
        }
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $columns
}

# Fixed cells under a strap (taps, row ends) and the partitions are cut out
# of its column, since a fixed cell inside a blockage fails the placement
# check.
proc add_strap_blockages {block} {
  set site [[lindex [$block getRows] 0] getSite]
  set margin [$site getWidth]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend fixed [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set fixed [lsort -integer -index 0 $fixed]
  set count 0
  set columns 0
  foreach column [core_strap_columns $block] {
    lassign $column x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set from $y0
    foreach cell $fixed {
      lassign $cell cy0 cy1 cx0 cx1
      if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
        continue
      }
      if {$cy0 > $from} {
        odb::dbBlockage_create $block $x0 $from $x1 $cy0
        incr count
      }
      set from [expr {max($from, $cy1)}]
    }
    if {$from < $y1} {
      odb::dbBlockage_create $block $x0 $from $x1 $y1
      incr count
    }
    incr columns
  }
  if {$columns == 0} {
    error "strap blockages: no M7 strap of the core grid found"
  }
  puts "strap blockages: $count placement blockages under $columns M7 straps"
}

proc remove_strap_blockages {block} {
  set count 0
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr count
  }
  puts "strap blockages: $count placement blockages removed"
}
