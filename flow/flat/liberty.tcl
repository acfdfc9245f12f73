# Kit Liberty of one corner (SS, TT or FF), cells before the SRAMs
proc read_kit_liberty {kit_corner} {
  set lib $::env(PLATFORM_DIR)/lib/NLDM
  # The cells come first: their units (ps, fF) are the session's and the
  # SDC's, and the SRAM views (ns, pF) are converted.
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }

  # The SRAMs have one typical view for every corner.
  read_liberty $lib/fakeram_256x128.lib
  read_liberty $lib/fakeregfile_32x46.lib
}
