# Placement estimate of a level's parasitics, for development runs before the level is routed
source [file dirname [info script]]/liberty.tcl
read_kit_liberty SS
read_db $::env(ESTIMATE_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
