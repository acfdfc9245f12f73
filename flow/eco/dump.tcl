# Connectivity of a netlist or a database, one line an instance or port,
# for the cone match (flow/eco/cones.py)
set platform $::env(PLATFORM_DIR)

if {[info exists ::env(ECO_NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
  read_verilog $::env(ECO_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(ECO_DB)
}
set block [ord::get_db_block]

set channel [open $::env(ECO_DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $channel [join [list port [$bterm getName] [$bterm getIoType] $net_name] "\t"]
}
foreach inst [$block getInsts] {
  set fields [list inst [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend fields [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
  }
  puts $channel [join $fields "\t"]
}
close $channel
