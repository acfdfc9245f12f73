# Scan chains 40 to 55 through the top's own flops, stitched by location
# Flops are dealt into sixteen columns of equal count, west to east, and each
# column is walked south to north. SDFH has only QN, so every chain inverts
# at each flop.
set chain_first 40
set chain_count 16

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set column [lsort -integer -index 2 [lrange $flops $first $last]]

  set net [port_net "scan_in\[[expr {$chain_first + $chain}]\]"]
  foreach entry $column {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties the scan output low; the tie cell goes once the port is
  # taken over by the chain.
  set bterm [$block findBTerm "scan_out\[[expr {$chain_first + $chain}]\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}
puts "scan: $total flops in $chain_count chains"
