# design rules only at global route
# Timing repair on global-route parasitics stalled for hours on a few clock gate enables, so it is
# left to the ECO stage on the routed database. Slew and capacitance repair stays here, since the
# ECO stage swaps thresholds only and cannot buffer a long net.
proc repair_timing_helper {args} {
  utl::info FLW 960 "timing repair at global route skipped"
}
