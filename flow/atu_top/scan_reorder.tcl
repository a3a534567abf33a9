# The top's chains are threaded again once the tree is built, one clock leaf after another.
# Stitched by location at global placement, a chain crossed from one leaf to another at most of its
# shifts, and each such shift crosses the skew and derates of two branches. On run 20's tree at FF,
# before any hold repair, 2,211 of the 2,533 hold misses were scan shifts into SI pins (-21.5 ns of
# -23.8 ns in all). Leaves follow the stitching's walk (up the west half of the spine, down the
# east half), and so do the flops of each leaf. Each chain keeps its ends, its share of the flops,
# a reset synchronizer's first stage at its head and the flop nearest its scan_out pin at its tail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# The bus flops lie in two bands across the die's centre line, and walk up the rows without halves.
proc top_walk_key {x y band centre_x} {
  set half [expr {$centre_x ne "" && $x >= $centre_x}]
  set row [expr {$y / $band}]
  if {$half} {
    set row [expr {-$row}]
  }
  return [list $half $row [expr {$row % 2 ? -$x : $x}]]
}

proc sort_walk {items} {
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $items]]]
}

# flops of each domain by leaf, and the net each SI pin takes now
set leaves [dict create core {} bus {}]
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set domain [expr {[string match u_bus_* [$inst getName]] ? "bus" : "core"}]
  dict update leaves $domain members {
    set split [expr {$domain eq "core" ? $centre_x : ""}]
    dict lappend members [[$inst findITerm CLK] getNet] [list {*}[top_walk_key $x $y $band $split] $inst]
  }
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    lappend old_nets [$net getName]
  }
}

proc nearest_to {here insts} {
  set best 0
  set best_distance ""
  set index 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Leaves follow the walk order of their centres, but the next leaf is the nearest of the next few in
# that order, and within a leaf each flop is followed by its nearest free neighbour, so that the
# shifts stay short.
proc leaf_order {members band centre_x} {
  set groups {}
  dict for {net flops} $members {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [[lindex $flop end] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend groups [list {*}[top_walk_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band $centre_x] \
      [lmap flop [sort_walk $flops] {lindex $flop end}]]
  }
  set groups [lmap group [sort_walk $groups] {lindex $group end}]
  set order {}
  set here [[lindex $groups 0 0] getLocation]
  while {[llength $groups]} {
    set choice 0
    set choice_distance ""
    for {set index 0} {$index < min(6, [llength $groups])} {incr index} {
      set distance [lindex [nearest_to $here [lindex $groups $index]] 1]
      if {$choice_distance eq "" || $distance < $choice_distance} {
        set choice $index
        set choice_distance $distance
      }
    }
    set free [lindex $groups $choice]
    set groups [lreplace $groups $choice $choice]
    while {[llength $free]} {
      set best [lindex [nearest_to $here $free] 0]
      set inst [lindex $free $best]
      lappend order $inst
      set here [$inst getLocation]
      set free [lreplace $free $best $best]
    }
  }
  return $order
}

# a net's loads: its input pins and output ports
proc loads_of {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer_pin {pin} {
  return [expr {[string match *dbITerm* $pin] && [string match BUF* [[[$pin getInst] getMaster] getName]]}]
}

# past the buffers that a chain's head net drives, while they are its only load
proc past_buffers {net} {
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_buffer_pin [lindex $loads 0]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc input_head {name} {
  return [past_buffers [[[ord::get_db_block] findBTerm $name] getNet]]
}

# the pin that takes a chain's last QN: the input of the buffers ahead of the scan_out port that
# drive nothing else, or the port itself
proc output_tail {name} {
  set tail [[ord::get_db_block] findBTerm $name]
  while {1} {
    set net [$tail getNet]
    if {[llength [loads_of $net]] != 1} {
      return $tail
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer_pin $driver]} {
      return $tail
    }
    set tail [[$driver getInst] findITerm A]
  }
}

proc thread_chain {start members} {
  set block [ord::get_db_block]
  set previous $start
  set previous_leaf ""
  set crossings 0
  foreach inst $members {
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
  return [list $previous $crossings]
}

proc end_chain {name net} {
  set tail [output_tail $name]
  $tail disconnect
  $tail connect $net
}

proc head_first {members} {
  set first [lsearch -all -inline -glob [lmap inst $members {$inst getName}] *reset_sync.first_stage*]
  foreach name $first {
    set inst [[ord::get_db_block] findInst $name]
    set members [linsert [lsearch -all -inline -not -exact $members $inst] 0 $inst]
  }
  return $members
}

# the flop that ends a chain now, which the first stitching placed nearest its scan_out pin, behind
# any buffers that repair put on its output
proc chain_last {port} {
  set net [[output_tail $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 974 "no flop drives the end of the chain at $port"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      utl::error FLW 974 "$master [$driver getName] drives the end of the chain at $port"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# each chain keeps its last flop, and the port buffers that follow it
set lasts {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend lasts [chain_last scan_out\[$chain\]]
}

# core chains: chain k takes the k-th share of the walk after both chains of its bank
set core [leaf_order [dict get $leaves core] $band $centre_x]
set core [lmap inst $core {expr {$inst in $lasts ? [continue] : $inst}}]
set count [llength $core]
set length [expr {($count + 7) / 8}]
set crossings 0
for {set piece 0} {$piece < 8} {incr piece} {
  set bank [expr {$piece < 4 ? $piece : 11 - $piece}]
  set members [head_first [lrange $core [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]]
  lappend members [lindex $lasts $bank]
  set start [past_buffers [[[$block findInst u_bank_$bank] findITerm scan_out\[1\]] getNet]]
  lassign [thread_chain $start $members] end shifts
  end_chain scan_out\[$bank\] $end
  incr crossings $shifts
}

# bus chain
set members [leaf_order [dict get $leaves bus] $band ""]
set members [head_first [lmap inst $members {expr {$inst in $lasts ? [continue] : $inst}}]]
lappend members [lindex $lasts 8]
lassign [thread_chain [input_head scan_in\[8\]] $members] end shifts
end_chain scan_out\[8\] $end
incr crossings $shifts

# buffers that drove only SI pins before the threading now drive nothing
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [loads_of $net]] != 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
utl::info FLW 973 "threaded [expr {$count + 8 + [llength $members]}] scan flops by clock leaf into 9 chains, $crossings shifts between leaves, $removed buffers that drove only scan inputs removed"
