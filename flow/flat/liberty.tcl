# Kit Liberty of one corner (SS, TT or FF), cells before the SRAMs
#
# The kit's clock gates (ICG*) give their falling CLK to GCLK arc the
# condition (ENA) + (!ENA * SE). Where case analysis holds it true, as a
# high scan_en does in shift mode, OpenSTA disables the gate's
# unconditional arc and no rising clock edge passes the gate, so every
# register behind a gate goes untimed. Sign-off reads the views without
# that condition, and so do these sessions, from copies of the sequential
# views in KIT_LIBERTY_DIR (build/kit_liberty unless set).
proc kit_liberty_files {kit_corner} {
  set lib $::env(PLATFORM_DIR)/lib/NLDM
  if {[info exists ::env(KIT_LIBERTY_DIR)]} {
    set folder $::env(KIT_LIBERTY_DIR)
  } else {
    set folder [file normalize build/kit_liberty]
  }
  file mkdir $folder
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $lib/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz

    set name asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    if {![file exists $folder/$name]} {
      set channel [open $lib/$name]
      set text [read $channel]
      close $channel
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        error "kit liberty: no clock-gate condition in $lib/$name"
      }
      set channel [open $folder/$name.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $folder/$name.[pid] $folder/$name
    }
    lappend files $folder/$name
  }

  # The SRAMs have one typical view for every corner, and their units (ns,
  # pF) are converted to the cells' (ps, fF) when they come last.
  lappend files $lib/fakeram_256x128.lib $lib/fakeregfile_32x46.lib
  return $files
}

proc read_kit_liberty {kit_corner} {
  foreach file [kit_liberty_files $kit_corner] {
    read_liberty $file
  }
}
