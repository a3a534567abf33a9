# routed top: design rules and hold with wires of their own, then setup by Vt swaps
# Hold buffers and slew repair need placement and routing, so they run in a session that routes its
# changes (eco_route.tcl), on the parasitics of the routed database.
set ::env(ECO_INPUT) 5_route
set ::env(ECO_SPEF) 5_route.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] .. eco_extract.tcl] > $::env(LOG_DIR)/5_4_eco_extract_route.log 2>@1
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_route.tcl] > $::env(LOG_DIR)/5_4_eco_route.log 2>@1

set ::env(ECO_INPUT) 5_4_eco_route
source [file join [file dirname [info script]] .. eco.tcl]
