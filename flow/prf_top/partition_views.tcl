# Partition timing views, each corner its own
foreach {corner kit_corner} $corners {
  set variable TOP_[string toupper $corner]_VIEWS
  if {[info exists ::env($variable)]} {
    foreach file $::env($variable) {
      read_liberty -corner $corner $file
    }
  }
}
