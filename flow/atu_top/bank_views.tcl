# abstract
if {$::env(BANK_VIEW) eq "lef"} {
  read_db $::env(BANK_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/atu_bank.lef
  exit
}

# timing model, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner [dict get {slow SS typical TT fast FF} $::env(BANK_VIEW)]
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2201*.lib* \
  $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_211120.lib*]
foreach library [lsort $libraries] {
  read_liberty $library
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}

# The bank's own constraints, less its input drivers, which write_timing_model would otherwise
# count into every arc and so hide hold at the top.
set constraints [open $::env(BANK_SDC)]
set kept {}
foreach line [split [read $constraints] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    lappend kept $line
  }
}
close $constraints
set filtered $::env(VIEWS)/atu_bank.views.sdc
set out [open $filtered w]
puts $out [join $kept "\n"]
close $out

read_db $::env(BANK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match *4_cts.odb $::env(BANK_ODB)]} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}
read_sdc $filtered
estimate_parasitics -placement
write_timing_model -library_name atu_bank_$::env(BANK_VIEW) -cell_name atu_bank $::env(VIEWS)/atu_bank_$::env(BANK_VIEW).lib

# the insertion delay inside the bank, which the top's tree must lead by
set latency [mean_clock_arrival core_clk]
set file [open $::env(VIEWS)/atu_bank_$::env(BANK_VIEW).latency w]
puts $file $latency
close $file
utl::info FLW 941 "the $::env(BANK_VIEW) view's clock insertion is $latency ps"

# The placed bank has no clock tree yet, and its scan enable and scan inputs are not buffered, so
# those pins show the whole net's load (up to 8.5 pF). Their load is capped at 10 fF, the input of
# the buffer that the bank's own repair and tree will put there; the top's repair fails on the raw figure.
# The model also gives its pins no slew limit, so the top's repair would leave long wires into the
# banks unbuffered. They get the kit's own default of 320 ps.
set view $::env(VIEWS)/atu_bank_$::env(BANK_VIEW).lib
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set capped 0
set lines [lmap line $lines {
  if {[regexp {^(\s*capacitance : )([0-9.]+);$} $line -> prefix value] && $value > 10.0} {
    incr capped
    string cat $prefix "10.0000;"
  } elseif {[regexp {^library\s*\(} $line]} {
    string cat $line "\n  default_max_transition : 320;"
  } else {
    set line
  }
}]
set file [open $view w]
puts -nonewline $file [join $lines "\n"]
close $file
utl::info FLW 940 "capped the load of $capped bank pins at 10 fF"
