# abstract
if {$::env(BANK_VIEW) eq "lef"} {
  read_db $::env(RESULTS)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/atu_bank.lef
  exit
}

# libraries of one corner
# With several corners loaded, every model would get the slow corner's clock-to-output.
set corner [dict get {slow SS typical TT fast FF} $::env(BANK_VIEW)]
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]
foreach library [lsort $libraries] {
  read_liberty $library
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}

# constraints without input drivers
# write_timing_model would count the driving cell into every arc (about 25 ps), which hides hold
# at the top, so the bank's own constraints are read less their set_driving_cell.
set constraints [open $::env(BANK_SDC)]
set kept [lsearch -all -inline -not -glob [split [read $constraints] "\n"] "set_driving_cell *"]
close $constraints
set filtered $::env(VIEWS)/atu_bank.views.sdc
set out [open $filtered w]
puts $out [join $kept "\n"]
close $out

read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $filtered

write_timing_model -library_name atu_bank_$::env(BANK_VIEW) -cell_name atu_bank \
  $::env(VIEWS)/atu_bank_$::env(BANK_VIEW).lib
set latency [mean_clock_arrival core_clk]
set file [open $::env(VIEWS)/atu_bank_$::env(BANK_VIEW).latency w]
puts $file $latency
close $file
utl::info FLW 960 "wrote the $::env(BANK_VIEW) model at $corner with clock latency $latency ps"
