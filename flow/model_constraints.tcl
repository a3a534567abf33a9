# a level's final database, parasitics and constraints, for writing its timing model
# write_timing_model would count an input's driving cell into every arc (about 25 ps), which hides
# hold at the level above, so a model is written from its level's constraints less their set_driving_cell.
proc read_model_design {results sdc filtered} {
  read_db $results/6_final.odb
  read_spef $results/6_final.spef
  set constraints [open $sdc]
  set kept [lsearch -all -inline -not -glob [split [read $constraints] "\n"] "set_driving_cell *"]
  close $constraints
  set out [open $filtered w]
  puts $out [join $kept "\n"]
  close $out
  set ::clock_tree_built 1
  read_sdc $filtered
}
