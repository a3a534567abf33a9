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

proc top_walk_key {x y band centre_x} {
  set half [expr {$x >= $centre_x}]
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
    dict lappend members [[$inst findITerm CLK] getNet] [list {*}[top_walk_key $x $y $band $centre_x] $inst]
  }
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    lappend old_nets [$net getName]
  }
}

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
  return [concat {*}[lmap group [sort_walk $groups] {lindex $group end}]]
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

# core chains: chain k takes the k-th share of the walk after both chains of its bank
set core [leaf_order [dict get $leaves core] $band $centre_x]
set count [llength $core]
set length [expr {($count + 7) / 8}]
set crossings 0
for {set piece 0} {$piece < 8} {incr piece} {
  set bank [expr {$piece < 4 ? $piece : 11 - $piece}]
  set members [head_first [lrange $core [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]]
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
  set start [past_buffers [[[$block findInst u_bank_$bank] findITerm scan_out\[1\]] getNet]]
  lassign [thread_chain $start $members] end shifts
  end_chain scan_out\[$bank\] $end
  incr crossings $shifts
}

# bus chain
set members [head_first [leaf_order [dict get $leaves bus] $band $centre_x]]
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
utl::info FLW 973 "threaded [expr {$count + [llength $members]}] scan flops by clock leaf into 9 chains, $crossings shifts between leaves, $removed buffers that drove only scan inputs removed"
