# design rules only at global route
# Timing repair on global-route parasitics stalled for hours on a few clock gate enables, so it is
# left to the ECO stage on the routed database. Slew and capacitance repair stays here, since the
# ECO stage swaps thresholds only and cannot buffer a long net.
proc repair_timing_helper {args} {
  utl::info FLW 960 "timing repair at global route skipped"
}

# layer capacities
# The platform derates every routing layer by 25%. M2 and M3 carry about twice the resistance of M4 and M5,
# and the spine's long nets landed on them (run 15: 40% of M3 used against 15% of M4). Global routes of
# run 15's clock stage database, timed at SS on their own parasitics, gave -133 ns of setup TNS with the
# platform's derating, -110 ns with none, and -76 ns with M2 and M3 alone derated by 30%.
set_global_routing_layer_adjustment M2-M7 0
set_global_routing_layer_adjustment M2-M3 $::env(TOP_GRT_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(TOP_GRT_M2_ADJUSTMENT)
