estimate_parasitics -placement

# constraints against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only from here on.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] bank_trunk.tcl]

# The balance moved the registers' mean arrival, and the port budgets count from it.
read_sdc $::env(TOP_SDC_FILE)

# the trees before any timing repair, for reading their arrivals
write_db $::env(RESULTS_DIR)/4_0_trees.odb

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
    utl::info FLW 952 [format "%s %s worst slack %.1f ps" $corner $side [sta::time_sta_ui [$path slack]]]
  }
}
report_tns
report_clock_skew
