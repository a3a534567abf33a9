# Setup repair on the legal placement, as in the bank's placement stage, but without gate cloning:
# on run 23 it cloned the merge's response gate, whose clone took its clock straight from the root and
# its enable over a 645 ps slew (-455.8 ps once the tree was built), and on run 24 it cloned the same
# gate although every clock gate was set don't-touch around the repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(PLACE_REPAIR_ITERATIONS) \
  -skip_last_gasp -skip_gate_cloning -verbose
detailed_placement
utl::info FLW 940 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

# Setup repair can take out the buffers of a long net and leave it with nanoseconds of slew, so
# slew and capacitance are repaired again on the legal placement.
repair_design_helper
detailed_placement
utl::info FLW 941 "placement violations after design repair: [check_placement -verbose]"
estimate_parasitics -placement

# buffers and resized cells of the placement stage
global_connect

