# Scan flops in place of the plain ones, before the core is sized.
# DFFHQNxN becomes SDFHxN of the same threshold voltage. swapMaster refuses
# masters with more pins, so each flop is made anew under its own name with
# its nets. SE goes to scan_en, and SI stays open until the chains are stitched.
# The top's scan stages at the partition edges are part of the scan path
# already and stay plain flops.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match scan_*_stage* $name]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match scan_*_stage* [$inst getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan flop"
  }
}
