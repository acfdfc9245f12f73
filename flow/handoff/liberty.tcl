# Kit Liberty of one corner for the hand-off sessions, the same copies as
# flat timing reads (flow/flat/liberty.tcl), kept in HANDOFF_KIT_DIR
source [file join [file dirname [info script]] .. flat liberty.tcl]

proc handoff_kit_liberty {kit_corner} {
  set ::env(KIT_LIBERTY_DIR) $::env(HANDOFF_KIT_DIR)
  return [kit_liberty_files $kit_corner]
}
