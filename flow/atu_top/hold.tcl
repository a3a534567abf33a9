# hold repair at the fast corner alone
# With both corners loaded, the clock stage's hold repair left 1,735 endpoints of run 12 missing hold at FF by up
# to 138 ps, which a session with the fast corner alone, as sign-off times hold, sees and repairs. It reads the
# clock stage's own database, so that a rerun starts from the same place, and writes the one global routing reads.
foreach library [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
# Scan shifts are left to the shift session below, as sign-off times them in shift mode alone. With
# scan free here, run 21's repair stalled on scan inputs of late-clocked gated registers.
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min

# On run 21 the repair took the total from -4,348 to -1,042 ps (margin included) in its first 737
# buffers, and then inserted 6,400 more over 5,500 passes for another 60 ps, while the worst slack stood
# still. Neither its pass nor its iteration limit stopped it, so the buffer count does (about 1,000 at
# 1.2% of the instances), and the repair reports that as an error.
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

# shift mode, in a session of its own, since constraints read later only add to the functional ones
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] hold_shift.tcl] > $::env(LOG_DIR)/4_2_hold_shift.log 2>@1
