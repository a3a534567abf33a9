source [file join [file dirname [info script]] .. clock_leaves.tcl]

# sram clock buffers
# Each SRAM gets a tree buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the ungated register tree. It so sees as many buffers as a register does
# and is clocked with them. The nearest flop's own leaf can lie 60 um away from a tag SRAM, and
# hanging the SRAM there made it 100 to 160 ps late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc on_free_tree {net clock_net} {
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $leaf_buffers [$driver getInst]] && [on_free_tree $net $clock_net]} {
    dict set leaf_buffers [$driver getInst] 1
  }
}

set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach iterm $::bank_sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [dict keys $leaf_buffers] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  lassign $best distance leaf

  # the buffer stands just outside the halo, on the pin side of the macro
  set box [$sram getBBox]
  set gap [expr {round(2.5 * $dbu)}]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 951 [format "%s clock through %s from %s, whose leaf buffer %s is %.1f um away" \
    [$sram getName] [$buffer getName] [[[$leaf findITerm A] getNet] getName] [$leaf getName] \
    [expr {double($distance) / $dbu}]]
  incr index
}
global_connect

source [file join [file dirname [info script]] .. scan_reorder.tcl]
estimate_parasitics -placement

# constraints against the built tree
# Port budgets count from the registers' mean clock arrival, which exists only from here on.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)

# setup repair, then late clock gates where an enable still misses, then setup and hold
repair_timing_helper -setup
source [file join [file dirname [info script]] gate_skew.tcl]
detailed_placement
estimate_parasitics -placement

# The delayed gates move the registers' mean arrival, and the register that the port budgets
# refer to may be one of theirs, so the constraints are read again.
read_sdc $::env(BANK_SDC_FILE)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
    utl::info FLW 952 [format "%s %s worst slack %.1f ps" $corner $side [sta::time_sta_ui [$path slack]]]
  }
}
report_tns
report_clock_skew
