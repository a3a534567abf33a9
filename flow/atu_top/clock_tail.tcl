# the clock tree's late tail at SS: the latest register leaves and the chain of drivers above each
# DB names the database; placement parasitics, clock wires on M5, as the clock stage estimates them.
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2201*.lib* \
  $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_211120.lib*]
foreach library [lsort $libraries] {
  read_liberty $library
}
read_liberty $::env(VIEWS)/atu_bank_slow.lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/atu_top.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the latest arrival of a rise at a pin, as the sign-off constraints' own procedure measures it
proc arrival {pin} {
  set found [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max]
  if {![dict size $found]} { return -1 }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $found]]]
}
proc xy {inst} {
  lassign [$inst getLocation] x y
  return [format "%.0f,%.0f" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

set leaves [dict create]
set all {}
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
dict for {pin corners} $registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  lappend all $time
  dict lappend leaves [[$iterm getNet] getName] [list $time [$inst getName] [xy $inst]]
}
set all [lsort -real $all]
set count [llength $all]
puts [format "registers %d, arrival at SS min %.1f median %.1f p90 %.1f max %.1f" $count [lindex $all 0] \
  [lindex $all [expr {$count / 2}]] [lindex $all [expr {$count * 9 / 10}]] [lindex $all end]]
set p90 [lindex $all [expr {$count * 9 / 10}]]

set rows {}
dict for {name entries} $leaves {
  set times [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  lappend rows [list $mean $name $entries]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {[info exists ::env(TAIL_ROWS)] ? $::env(TAIL_ROWS) : 30}]] {
  lassign $row mean name entries
  set net [$block findNet $name]
  set first [lindex [lsort -index 1 $entries] 0]
  puts [format "\nleaf %s: %d registers, mean %.1f ps, e.g. %s at %s" $name [llength $entries] $mean [lindex $first 1] [lindex $first 2]]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { puts "   (port)"; break }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} { puts "   $master [$inst getName]"; break }
    puts [format "   %-24s %-40s at %-9s in %.1f ps, %d loads" $master [$inst getName] [xy $inst] \
      [arrival [$inst getName]/$input] $loads]
    set net [[$inst findITerm $input] getNet]
  }
}
