# abstract
if {$::env(TOP_VIEW) eq "lef"} {
  read_db $::env(RESULTS)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/atu_top.lef
  exit
}

# pin placement of either level
if {$::env(TOP_VIEW) eq "pins"} {
  read_db $::env(RESULTS)/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [open $::env(HANDOFF)/[$block getName].pins.csv w]
  puts $pins "pin,direction,layer,x_um,y_um"
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $pins [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  close $pins
  exit
}

# libraries of one corner
# With several corners loaded, the model would get the slow corner's clock-to-output.
set corner [dict get {slow SS fast FF} $::env(TOP_VIEW)]
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]
foreach library [lsort $libraries] {
  read_liberty $library
}
read_liberty $::env(BANK_VIEWS)/atu_bank_$::env(TOP_VIEW).lib

source [file join [file dirname [info script]] .. model_constraints.tcl]
read_model_design $::env(RESULTS) $::env(TOP_SDC) $::env(HANDOFF)/atu_top.views.sdc

write_timing_model -library_name atu_top_$::env(TOP_VIEW) -cell_name atu_top \
  $::env(HANDOFF)/atu_top_$::env(TOP_VIEW).lib
utl::info FLW 980 "wrote the top's $::env(TOP_VIEW) model at $corner"
