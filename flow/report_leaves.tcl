# clock leaves at TT, where sign-off judges clock slew
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_*.lib*] \
               [lmap macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {set macro $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc gate_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# one row a leaf net: worst register clock slew, registers, width and height of the registers
set rows {}
set seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set xs {}
  set ys {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$sink getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set worst [expr {max($worst, [get_property [get_pins [$sink getName]/CLK] slew_max])}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend rows [list $worst [llength $xs] [expr {([lindex $xs end] - [lindex $xs 0]) / $dbu}] \
    [expr {([lindex $ys end] - [lindex $ys 0]) / $dbu}] [$net getName] [gate_of $net]]
}

set rows [lsort -real -decreasing -index 0 $rows]
puts [format "%8s %9s %8s %8s  %s" "slew/ps" registers width/um height/um net]
foreach row [lrange $rows 0 19] {
  lassign $row slew count width height net
  puts [format "%8.1f %9d %8.1f %8.1f  %s" $slew $count $width $height $net]
}
set gated [lmap row $rows {if {[lindex $row 5] eq ""} continue; set row}]
set widest [tcl::mathfunc::max {*}[lmap row $gated {expr {[lindex $row 2] + [lindex $row 3]}}]]
set largest [tcl::mathfunc::max {*}[lmap row $gated {lindex $row 1}]]
puts [format "%d leaves, %d of them gated: worst clock slew %.1f ps, gated %.1f ps, largest gated leaf %d registers, widest %.1f um (width plus height)" \
  [llength $rows] [llength $gated] [lindex $rows 0 0] [lindex $gated 0 0] $largest $widest]
