# The top's core flops extend the eight bank chains, so chain k runs from scan_in[k] through both
# chains of u_bank_k and then through a share of the spine's flops to scan_out[k]. The bus flops
# form chain 8 of their own clock. SDFH has only QN, so each chain inverts at every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# walk order
# Core flops go up the west half of the spine and down the east half, in bands of 10 um that turn
# at each end, so the eight equal pieces lie near banks 0 to 3 and then 7 to 4.
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [$inst getName]
  set first [string match *reset_sync.first_stage* $name]
  if {[string match u_bus_* $name]} {
    lappend bus_flops [list [expr {!$first}] 0 [expr {$y / $band}] $x $inst]
    continue
  }
  set half [expr {$x >= $centre_x}]
  set row [expr {$y / $band}]
  if {$half} {
    set row [expr {-$row}]
  }
  set key [expr {$row % 2 ? -$x : $x}]
  lappend core_flops [list $half $row $key $inst]
}
set core_flops [lsort -integer -index 2 $core_flops]
set core_flops [lsort -integer -index 1 $core_flops]
set core_flops [lsort -integer -index 0 $core_flops]
set bus_flops [lsort -integer -index 3 $bus_flops]
set bus_flops [lsort -integer -index 2 $bus_flops]
set bus_flops [lsort -integer -index 0 $bus_flops]

# the net behind the input buffer that placement put on a port, if it has one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]] && [$net getITermCount] == 1} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the chain's last QN takes the place of the constant on the port, ahead of any port buffer
proc tie_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  set target $bterm
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set target [[$iterm getInst] findITerm A]
      set old [$target getNet]
    }
  }
  $target disconnect
  $target connect $net
  set loads 0
  set tie ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [$old getBTermCount] == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

proc thread {start members} {
  set block [ord::get_db_block]
  set previous $start
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  return $previous
}

set scan_enable [port_net scan_en]
foreach member [concat $core_flops $bus_flops] {
  [[lindex $member end] findITerm SE] connect $scan_enable
}

# core chains
set count [llength $core_flops]
set length [expr {($count + 7) / 8}]
for {set piece 0} {$piece < 8} {incr piece} {
  set bank [expr {$piece < 4 ? $piece : 11 - $piece}]
  set members {}
  foreach member [lrange $core_flops [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]] {
    lappend members [lindex $member end]
  }
  # a reset synchronizer's first stage never ends a chain
  set synchronizers [lsearch -all -inline -glob [lmap inst $members {$inst getName}] *reset_sync.first_stage*]
  foreach name $synchronizers {
    set inst [$block findInst $name]
    set members [linsert [lsearch -all -inline -not -exact $members $inst] 0 $inst]
  }
  # The flop nearest its scan_out pin ends the chain. Ending where the walk ends, 500 um from the pin,
  # chain 4 missed the pin's functional output budget by 102.7 ps (top-place 19).
  set pin_box [[lindex [[$block findBTerm scan_out\[$bank\]] getBPins] 0] getBBox]
  set nearest ""
  foreach inst $members {
    if {[string match *reset_sync.first_stage* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set last [lindex $nearest 1]
  set members [concat [lsearch -all -inline -not -exact $members $last] [list $last]]
  set bank_out [[$block findInst u_bank_$bank] findITerm scan_out\[1\]]
  set start [$bank_out getNet]
  if {$start eq "NULL"} {
    set start [odb::dbNet_create $block u_bank_${bank}_scan_out_1]
    $bank_out connect $start
  }
  tie_scan_out scan_out\[$bank\] [thread $start $members]
  utl::info FLW 931 "scan chain $bank: both chains of u_bank_$bank and [llength $members] top flops"
}

# bus chain
set members [lmap member $bus_flops {lindex $member end}]
tie_scan_out scan_out\[8\] [thread [port_net scan_in\[8\]] $members]
utl::info FLW 932 "scan chain 8: [llength $members] bus flops"
