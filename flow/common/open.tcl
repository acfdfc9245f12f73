# Kit views, corners and the database of the stage before
set out $::env(FLOW_OUT)
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

# Liberty names carry LVT, RVT or SLVT, LEF and cell names L, R or SL.
proc kit_liberty {corner} {
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO OA SIMPLE} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

suppress_message STA 1212

# Slow and fast corners, unless the script names its own. The cells come
# first: their units (ps, fF) are the session's and the SDC's, and the
# macros' views (ns, pF) are converted.
if {![info exists corners]} {
  set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
foreach {corner kit_corner} $corners {
  foreach file [concat [kit_liberty $kit_corner] $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $file
  }
}

if {[info exists previous_stage]} {
  read_db $out/$previous_stage.odb
  set block [ord::get_db_block]
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
}
