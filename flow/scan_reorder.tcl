# The chains are threaded again once the tree is built, one clock leaf after another. A shift from
# a flop on another leaf crosses the skew and the derates of two branches and needs hold buffers,
# while one on the same leaf does not. Leaves follow the same walk up bands of rows as the first
# stitching, and so do the flops of each leaf, and the chains keep their count and equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(10.0 * $dbu)}]

proc walk_key {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# flops by leaf
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend leaves [[$inst findITerm CLK] getNet] [list $x $y $inst]
}

set groups {}
dict for {net members} $leaves {
  set sum_x 0
  set sum_y 0
  set ordered {}
  foreach member $members {
    lassign $member x y inst
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend ordered [list {*}[walk_key $x $y $band] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set count [llength $members]
  lappend groups [list {*}[walk_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band] \
    [lmap member $ordered {lindex $member 2}]]
}
set groups [lsort -integer -index 0 [lsort -integer -index 1 $groups]]
set flops [concat {*}[lmap group $groups {lindex $group 2}]]

# chain ends
# Each scan_in port drives its chain through the port buffer that placement inserted, and each chain
# ends on the input of the scan_out port buffer, or on the port itself.
proc behind_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return [port_buffer $name]
}

# a port without a buffer of its own gets one beside its pin, and the chain end takes the port's side
# of it: the buffer's output net for an input, its input pin for an output
proc port_buffer {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master scan_port_[string map {[ _ ] ""} $name]]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "[$buffer getName]_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    set outer [$bterm getNet]
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    return $inner
  }
  # The port keeps its own net, which netlists write under the port's name, and any logic on that
  # net moves to a net of its own. Left on a net of the port's name, that logic would be shorted to
  # the port in every netlist written from the database.
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    $bterm connect $inner
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm Y] connect $outer
  }
  return [$buffer findITerm A]
}

# A buffer that also drives functional loads is no port buffer: repair may have put the last flop's
# long wire to the port and to its own loads behind one buffer, and moving that buffer's input to the
# new chain end would take those loads along.
proc ahead_of_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [$net getITermCount] == 1} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return [port_buffer $name]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [behind_input scan_in\[$chain\]]
  lappend tails [ahead_of_output scan_out\[$chain\]]
}

# restitch
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach inst [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
}
utl::info FLW 970 "threaded $count scan flops on [dict size $leaves] clock leaves into $chains chains, $crossings shifts between leaves"
