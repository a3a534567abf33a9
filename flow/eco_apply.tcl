# the ECO's swaps, applied to the routed database
# This session has no timer and no global router, so a master swap leaves every wire in place.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set count 0
set file [open $::env(RESULTS_DIR)/5_4_eco.swaps]
while {[gets $file line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      utl::error FLW 965 "[$net getName] lost its wires when $name was swapped"
    }
  }
  incr count
}
close $file
utl::info FLW 966 "$count swaps applied to the routed database"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
