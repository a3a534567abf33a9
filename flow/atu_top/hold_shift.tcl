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
report_worst_slack -min

if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) \
      -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 958 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
