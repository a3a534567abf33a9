# Post-route timing ECO by Vt swaps, sourced by eco_stage.tcl once the routed repair has run.
#
# In the bank the clock gate enables of the miss queue lose 30 to 80 ps between the placement
# estimate and the extracted wires, which no margin at the clock tree survived. This stage times the
# routed database on its own extracted wires at both corners and repairs setup by Vt swaps alone. A swapped cell
# keeps its footprint and pins, so placement, wires and parasitics stay as they are and no net is
# routed again. It writes 5_4_eco.odb, which the final stage takes in place of the routed database.

source $::env(SCRIPTS_DIR)/load.tcl
# the routed database, or the one that an earlier ECO session of the level wrote
if {![info exists ::env(ECO_INPUT)]} {
  set ::env(ECO_INPUT) 5_route
}
load_design $::env(ECO_INPUT).odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      utl::info FLW 960 [format "%s: %s %s worst slack %.1f ps" $when $corner $side \
        [sta::time_sta_ui [$path slack]]]
    }
  }
  report_tns
}

set ::env(ECO_SPEF) 5_4_eco.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_extract.tcl] > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_slack "before the ECO"

# masters before the repair, so that the swapped cells can be found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
# A master swap marks its nets for the global router, which must be running, and the router then
# drops their wires. The swaps are therefore only chosen here, and applied to the routed database
# in a session of its own.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# The move sequence alone still let the last phase size three cells of the narrowed bank up to other
# widths, so every move that changes a cell's outline, pins or wires is turned off as well.
repair_timing -setup -setup_margin $margin -sequence vt_swap -max_iterations 2000 -verbose \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
report_slack "after the ECO"

# A swap must leave the cell's outline and pins as they were.
set swaps [open $::env(RESULTS_DIR)/5_4_eco.swaps w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    utl::error FLW 964 "[$inst getName] is a new cell, which the routed database has no room or wires for"
  }
  set old [dict get $before [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[[[ord::get_db] findMaster $old] getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 963 "[$inst getName]: $old swapped for $new, which differs in width"
  }
  puts $swaps [list [$inst getName] $new]
}
close $swaps

exec $::env(OPENROAD_EXE) -exit -no_init -no_splash [file join [file dirname [info script]] eco_apply.tcl] \
  > $::env(LOG_DIR)/5_4_eco_apply.log 2>@1
