source [file join [file dirname [info script]] gate_clones.tcl]

# clock leaves
# The tree builder leaves gated nets below 200 registers on their H-tree's regions, and where registers
# are sparse its ungated clusters keep their count but not their diameter: run 24's tree had 233
# register clock pins over 40 ps of slew at TT on placement parasitics, the worst 115 ps, under the
# ingress entries' gates, on the spine's sparse north and south quarters and on the bus clock's
# four ungated registers. Both are grouped again here (flow/clock_leaves.tcl), ahead of the balance.
source [file join [file dirname [info script]] .. clock_leaves.tcl]
estimate_parasitics -placement

# constraints against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only from here on.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] clock_pull.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] bank_trunk.tcl]

# The balance moved the registers' mean arrival, and the port budgets count from it.
read_sdc $::env(TOP_SDC_FILE)

# scan chains threaded again by clock leaf, now that the leaves exist
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# the trees before any timing repair, for reading their arrivals
write_db $::env(RESULTS_DIR)/4_0_trees.odb

# late clock gates
# The tree builder puts the clock gates on a tree of their own that reaches them about 100 ps
# before the registers, so enables that meet with ideal clocks miss by up to 300 ps, more than
# repair can take out of the data paths. The bank's procedure delays such a gate while its own
# registers can spare it, ahead of any repair here.
source [file join [file dirname [info script]] .. atu_bank gate_skew.tcl]
detailed_placement
estimate_parasitics -placement
read_sdc $::env(TOP_SDC_FILE)

# Setup alone: hold is repaired at the fast corner alone in the next stage (hold.tcl). Here, with both
# corners loaded, hold repair on run 20 inserted 3,700 buffers in an hour and left the worst miss where
# it was (-70.6 ps) and the total at -6.8 ns, and was stopped.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
repair_timing_helper -setup -max_iterations $::env(CTS_REPAIR_ITERATIONS)
unset_dont_touch $clock_gates
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    utl::info FLW 952 [format "%s %s worst slack %.1f ps" $corner $side [sta::time_sta_ui [$path slack]]]
  }
}
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_clock_skew
