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

source [file join [file dirname [info script]] .. model_constraints.tcl]
read_model_design $::env(RESULTS) $::env(BANK_SDC) $::env(VIEWS)/atu_bank.views.sdc

write_timing_model -library_name atu_bank_$::env(BANK_VIEW) -cell_name atu_bank \
  $::env(VIEWS)/atu_bank_$::env(BANK_VIEW).lib
set latency [mean_clock_arrival core_clk]
set file [open $::env(VIEWS)/atu_bank_$::env(BANK_VIEW).latency w]
puts $file $latency
close $file
utl::info FLW 960 "wrote the $::env(BANK_VIEW) model at $corner with clock latency $latency ps"
