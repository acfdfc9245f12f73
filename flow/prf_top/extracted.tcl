# Timing of the top on extracted parasitics, for the swap, patch and final
# sessions (the ECO stage, eco.tcl, has the same steps written out)

# The SDC on the built tree, before the parasitics are read
proc read_top_sdc {} {
  set ::flow_scan_enable_free 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The SPEF at both corners, then the SDC again: its port budgets take as
# reference the register whose clock arrival is nearest the mean when it is
# read, and before extraction that register is another one.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_top_sdc
}
