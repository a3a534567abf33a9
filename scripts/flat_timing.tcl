# Flat timing of the whole block in OpenSTA: the top's final netlist with each bank instance
# replaced by the bank's own final netlist, each with its extracted parasitics, at one corner and
# in one mode a run. Environment: CORNER (slow or fast), MODE (func or shift), PLATFORM_DIR, BUILD,
# REPORT. Any missing input stops the run with an error.
set corner_name [dict get {slow SS fast FF} $::env(CORNER)]
set build $::env(BUILD)

# libraries of one corner
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner_name}_nldm_*.lib*]
foreach library [lsort $libraries] {
  read_liberty $library
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}

# netlists and parasitics
foreach file [list $build/atu_bank/6_final.v $build/atu_top/6_final.v $build/atu_bank/6_final.spef $build/atu_top/6_final.spef] {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}
read_verilog $build/atu_bank/6_final.v
read_verilog $build/atu_top/6_final.v
link_design atu_top
read_spef $build/atu_top/6_final.spef
for {set bank 0} {$bank < 8} {incr bank} {
  read_spef -path u_bank_$bank $build/atu_bank/6_final.spef
}

# sign-off constraints of the mode, against the built trees
set ::clock_tree_built 1
read_sdc constraints/atu_top.$::env(MODE).sdc
set_propagated_clock [all_clocks]

# The top's constraints give the SRAMs no derate, because at the top they sit inside the bank's
# views. Here they are cells of the flat netlist, so they get the bank's 10%.
set typical_only [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

set report [open $::env(REPORT) w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "flat timing: no $side paths found"
  }
  puts $report "== worst $side slack [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] ps"
  foreach path $paths {
    puts $report [format "%8.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
puts $report "== violating endpoints setup $setup_misses hold $hold_misses"
close $report
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_tns -digits 1
if {$setup_misses + $hold_misses > 0} {
  puts "FLAT TIMING FAIL $::env(MODE) $::env(CORNER): $setup_misses setup and $hold_misses hold endpoints miss"
  exit 1
}
puts "FLAT TIMING PASS $::env(MODE) $::env(CORNER)"
