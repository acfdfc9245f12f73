# Scan chains 40 to 55 through the top's own flops, stitched by clock branch
# and location
# A chain that steps from one clock gate's registers to another's crosses
# two branches of the tree, and the skew between them made nearly every
# such step a hold miss in shift (13,120 hold buffers in the first run).
# The flops are therefore taken one clock gate at a time, gates west to
# east by the centre of their registers, and the run is cut into sixteen
# chains of equal count. SDFH has only QN, so every chain inverts at each
# flop.
set chain_first 40
set chain_count 16

# Clock branch of a flop: the clock gate that drives it, or the port
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return clk
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return clk
}

set branches [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend branches [clock_branch $inst] [list $inst $x $y]
    incr total
  }
}

# Order within a branch
# Bands 20 um high, walked south to north, each taken west to east and
# east to west by turns, so that a branch that spans the die is walked
# without long steps.
set band [expr {20 * [$block getDbUnitsPerMicron]}]
proc band_order {entries} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $::band}] $entry
  }
  set order {}
  set turn 0
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$turn % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr turn
  }
  return $order
}

set centres {}
dict for {name entries} $branches {
  set x 0
  foreach entry $entries {
    incr x [lindex $entry 1]
  }
  lappend centres [list $name [expr {$x / [llength $entries]}]]
}
set flops {}
foreach centre [lsort -integer -index 1 $centres] {
  lappend flops {*}[band_order [dict get $branches [lindex $centre 0]]]
}
puts "scan: $total flops on [dict size $branches] clock branches"

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low through a tie cell and a buffer. Once
# the chain takes over the port, the cells that drove only the old net are
# removed, back to the tie cell, so that no second driver is left on a net
# of the port's name.
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

set steps 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  set net [port_net "scan_in\[[expr {$chain_first + $chain}]\]"]
  set previous {}
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 0]
    set branch [clock_branch $inst]
    if {$previous ne {} && $branch ne $previous} {
      incr steps
    }
    set previous $branch
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  set bterm [$block findBTerm "scan_out\[[expr {$chain_first + $chain}]\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
}
puts "scan: $total flops in $chain_count chains, $steps steps between clock branches"
