# hold repair in shift mode at the fast corner alone
# In shift each reset pin is a plain input that the tester drives, so its path into the synchronizer's
# first stage has a hold check that the functional constraints cut.
foreach library [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
# nets near failing setup in the functional mode at SS, which this session cannot see (hold.tcl)
set file [open $::env(RESULTS_DIR)/4_2_setup_guard.txt]
set guarded {}
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} continue
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 986 "guarded net $name is not in the database"
  }
  $net setDoNotTouch 1
  lappend guarded $net
}
close $file
utl::info FLW 985 "[llength $guarded] nets left alone for functional setup"
report_worst_slack -min

if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) \
      -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 958 "hold repair stopped: $message"
}
foreach net $guarded {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
