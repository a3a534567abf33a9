# timing of the top after global routing, on parasitics from the global routes, one corner a session
# CORNER is slow or fast; the functional constraints, as sign-off reads them (scan held off).
set corner [dict get {slow SS fast FF} $::env(CORNER)]
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]
foreach library [lsort $libraries] {
  read_liberty $library
}
read_liberty $::env(VIEWS)/atu_bank_$::env(CORNER).lib
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/atu_top.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set side [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
puts "\n== summary $::env(CORNER)"
report_worst_slack -$side
report_tns -$side
puts "failing endpoints: [sta::endpoint_violation_count $side]"
puts "\n== worst endpoints"
report_checks -path_delay $side -group_path_count 30 -endpoint_path_count 1 -format end
puts "\n== worst paths"
report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 1
