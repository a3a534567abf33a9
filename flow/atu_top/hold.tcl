# hold repair with both corners loaded
# Run 27's stage timed the fast corner alone, as sign-off times hold, and could not see what its buffers
# cost setup at SS: its worst path, from m_axi_arready, took ten hold buffers (230 ps at SS) and missed
# setup by 113.2 ps after global routing. With the slow corner loaded as well, the repair inserts no
# buffer where setup at SS would fail, and a hold miss that it leaves is a conflict between the two,
# which the clock skew sets. Port budgets count from a reference register at every corner, so the
# fast corner's input and output delays are those of a session with that corner alone. It reads the
# clock stage's own database, so that a rerun starts from the same place, and writes the one global
# routing reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
proc report_corners {when} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      utl::info FLW 952 [format "%s: %s %s worst slack %.1f ps" $when $corner $side [sta::time_sta_ui [$path slack]]]
    }
  }
}
report_corners "before hold repair"

# On run 21 the repair took the total from -4,348 to -1,042 ps (margin included) in its first 737
# buffers, and then inserted 6,400 more over 5,500 passes for another 60 ps, while the worst slack stood
# still. Neither its pass nor its iteration limit stopped it, so the buffer count does (about 1,000 at
# 1.2% of the instances), and the repair reports that as an error.
# Run 28's repair, with both corners loaded but no setup margin, still put seven buffers on the path from
# m_axi_arready, which placement parasitics timed with slack to spare and global-route parasitics did not.
# It keeps TOP_HOLD_SETUP_MARGIN of setup at SS.
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN) \
      -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 958 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after hold repair"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/4_cts.odb

# The shift session times the fast corner in shift mode alone, where setup is ten times the period and
# no functional path is seen. On run 28 it put four more buffers on the path from m_axi_arready, which
# then missed setup at SS by 138.0 ps after global routing. The nets of every functional path within
# TOP_HOLD_SETUP_GUARD ps of failing setup at SS are written here, and that session leaves them alone.
set guarded [dict create]
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $::env(TOP_HOLD_SETUP_GUARD)] {
  foreach pin [[$end path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set guarded [[sta::sta_to_db_net $net] getName] 1
    }
  }
}
set file [open $::env(RESULTS_DIR)/4_2_setup_guard.txt w]
puts $file [join [lsort [dict keys $guarded]] "\n"]
close $file
utl::info FLW 984 "[dict size $guarded] nets on paths within $::env(TOP_HOLD_SETUP_GUARD) ps of failing setup at SS kept from shift-mode hold repair"

# shift mode, in a session of its own, since constraints read later only add to the functional ones
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] hold_shift.tcl] > $::env(LOG_DIR)/4_2_hold_shift.log 2>@1
