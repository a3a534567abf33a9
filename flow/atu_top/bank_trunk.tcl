# bank clock trunk
# A root buffer at the spine's centre feeds one chain a bank row up or down the spine, each of the
# same number of buffers, so that the inner rows' shorter chains are not early. Each chain ends in a
# tap at its row's mid-height, and the tap drives a buffer beside each of the row's two bank pins.
# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set ::master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc trunk_buffer {name x y input} {
  set buffer [odb::dbInst_create $::block $::master $name]
  $buffer setLocation [expr {round($x - [$::master getWidth] / 2)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# rows, from the bank pins' heights
set pins {}
foreach iterm $::top_bank_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $y $x $iterm]
}
set pins [lsort -integer -index 0 $pins]
set rows {}
for {set index 0} {$index < [llength $pins]} {incr index 2} {
  lappend rows [lrange $pins $index [expr {$index + 1}]]
}

set root [trunk_buffer clkbuf_bank_root $centre_x $centre_y $clock_net]
set longest 0
foreach row $rows {
  set tap_y [expr {([lindex $row 0 0] + [lindex $row end 0]) / 2}]
  set longest [expr {max($longest, abs($tap_y - $centre_y))}]
}
set stages [expr {int(ceil(double($longest) / (80 * $dbu))) + 1}]

set row_index 0
foreach row $rows {
  set tap_y [expr {([lindex $row 0 0] + [lindex $row end 0]) / 2}]
  set net $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set y [expr {$centre_y + ($tap_y - $centre_y) * $stage / double($stages)}]
    set net [trunk_buffer clkbuf_bank_${row_index}_$stage $centre_x $y $net]
  }
  foreach pin $row {
    lassign $pin y x iterm
    set name [[$iterm getInst] getName]
    set leaf [trunk_buffer clkbuf_bank_leaf_$name [expr {$x + ($x < $centre_x ? 3 : -3) * $dbu}] $y $net]
    $iterm connect $leaf
  }
  utl::info FLW 971 [format "row %d: tap at %.1f um through %d buffers, banks %s" $row_index \
    [expr {double($tap_y) / $dbu}] $stages [join [lmap pin $row {[[lindex $pin 2] getInst] getName}] {, }]]
  incr row_index
}
estimate_parasitics -placement

# balance against the registers
# The bank's flops must see the clock when the spine's registers do, so the bank pins lead the
# registers' mean arrival by the bank's own insertion (its slow view). Whichever side is early is
# delayed a buffer at a time at its root.
proc bank_arrival {} {
  set times {}
  foreach iterm $::top_bank_clocks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend times [dict get $corners slow]
    }
  }
  return [expr {[sta::time_sta_ui [tcl::mathop::+ {*}$times]] / [llength $times]}]
}

set delay_master [lindex $::env(CTS_BUF_LIST) 0]
set lead $::env(TOP_BANK_LATENCY)
for {set added 0} {$added < 20} {incr added} {
  set registers [mean_clock_arrival core_clk slow]
  set banks [bank_arrival]
  set error [expr {$registers - $lead - $banks}]
  utl::info FLW 972 [format "registers %.1f ps, bank pins %.1f ps, lead %.1f ps, error %.1f ps" $registers $banks $lead $error]
  if {abs($error) < 12} break
  if {$error > 0} {
    set loads [get_pins clkbuf_bank_root/A]
  } else {
    set loads [lmap iterm [$clock_net getITerms] {
      if {[[$iterm getInst] getName] eq "clkbuf_bank_root"} continue
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
  }
  set driver [lindex $loads 0]
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
  insert_buffer -buffer_cell $delay_master -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_balance_$added -net_name clknet_balance_$added
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
