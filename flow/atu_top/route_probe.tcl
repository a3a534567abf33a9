# first pass of detailed routing alone, with its markers
# The router writes its marker report only every fifth pass by default, and the top's later passes outgrow
# the machine's memory, so this pass is run on its own to show where the violations lie.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
detailed_route -output_drc $::env(REPORTS_DIR)/route_probe_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 1 -verbose 1
