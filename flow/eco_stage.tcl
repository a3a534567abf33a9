# Post-route ECO of a level, run by ORFS's "run" target on its routed database: design rules, and hold where
# the level asks for it, with wires of their own, then setup by Vt swaps.
# Buffers and resized cells need placement and routing, so they come first, in a session that routes its
# changes (eco_route.tcl) on the parasitics of the routed database. The swaps (eco.tcl) then time what that
# session wrote on its own extraction.
set ::env(ECO_INPUT) 5_route
set ::env(ECO_SPEF) 5_route.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_extract.tcl] > $::env(LOG_DIR)/5_4_eco_extract_route.log 2>@1
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_route.tcl] > $::env(LOG_DIR)/5_4_eco_route.log 2>@1

set ::env(ECO_INPUT) 5_4_eco_route
source [file join [file dirname [info script]] eco.tcl]
