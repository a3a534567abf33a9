# Clock gates stay as synthesis made them: a clone of the merge's response gate that placement repair
# made on run 23 took its clock straight from the root and its enable over a 645 ps slew, -455.8 ps
# once the tree was built.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
source $::env(FLOW_ROOT)/flow/repair_place.tcl

# Setup repair can take out the buffers of a long net and leave it with nanoseconds of slew, so
# slew and capacitance are repaired again on the legal placement.
repair_design_helper
detailed_placement
utl::info FLW 941 "placement violations after design repair: [check_placement -verbose]"
estimate_parasitics -placement

# buffers and resized cells of the placement stage
global_connect

unset_dont_touch $clock_gates
