# gated leaves
# The tree builder clusters the sinks of a net only above 200 of them. A gated net is cut into leaves
# by the regions of its H-tree alone, and a leaf of a gate whose registers run along the bank can take
# 15 registers from 30 um of it. Each gate with a leaf over CLOCK_LEAF_SIZE registers or
# CLOCK_LEAF_SPAN um (width plus height of its registers) has its registers grouped again, by halving
# each group across its longer side. A group is driven by one of the gate's leaf buffers, moved to
# its centre, or by a new one on the net that feeds the nearest of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# leaf buffers below a net, each with its registers; an error where the subtree holds anything else
proc gate_leaves {net} {
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # the tree builder's dummy loads drive nothing
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend leaves {*}[gate_leaves $output]
    } else {
      error "[$inst getName] on [$net getName]"
    }
  }
  if {[llength $registers] && [llength $leaves]} {
    error "registers and buffers on [$net getName]"
  }
  if {[llength $registers]} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      error "registers on the gate's own net [$net getName]"
    }
    return [list [list $driver $registers]]
  }
  return $leaves
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc span {iterms} {
  set xs [lsort -integer [lmap iterm $iterms {lindex [pin_location $iterm] 0}]]
  set ys [lsort -integer [lmap iterm $iterms {lindex [pin_location $iterm] 1}]]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# count groups of nearly equal size, each group halved across its longer side
proc split_registers {iterms count} {
  if {$count == 1} {
    return [list $iterms]
  }
  lassign [span $iterms] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [pin_location $iterm] $axis] $iterm}]]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  set low [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]
  concat [split_registers $low $first] [split_registers $high [expr {$count - $first}]]
}

# Groups of at most size registers around count centres, which start from the halved groups and
# move to their registers' centre. Each round hands out registers to the nearest centre with room,
# nearest pairs first.
proc cluster_registers {iterms count size} {
  set centres [lmap group [split_registers $iterms $count] {centre $group}]
  for {set round 0} {$round < 12} {incr round} {
    set pairs {}
    foreach iterm $iterms {
      lassign [pin_location $iterm] x y
      set index 0
      foreach point $centres {
        lassign $point cx cy
        lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $iterm $index]
        incr index
      }
    }
    set members [lrepeat [llength $centres] {}]
    set placed [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance iterm index
      if {[dict exists $placed $iterm] || [llength [lindex $members $index]] >= $size} {
        continue
      }
      dict set placed $iterm 1
      lset members $index [concat [lindex $members $index] [list $iterm]]
    }
    set index 0
    foreach group $members {
      if {[llength $group]} {
        lset centres $index [centre $group]
      }
      incr index
    }
  }
  lmap group $members {if {![llength $group]} continue; set group}
}

set regrouped 0
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  if {[catch {gate_leaves [[$gate findITerm GCLK] getNet]} leaves]} {
    utl::info FLW 958 "[$gate getName] keeps its leaves: $leaves"
    continue
  }
  if {![llength $leaves]} {
    continue
  }
  set registers {}
  set worst_size 0
  set worst_span 0
  foreach leaf $leaves {
    lassign $leaf buffer iterms
    lappend registers {*}$iterms
    lassign [span $iterms] width height
    set worst_size [expr {max($worst_size, [llength $iterms])}]
    set worst_span [expr {max($worst_span, $width + $height)}]
  }
  if {[llength $registers] > 200 || ($worst_size <= $leaf_size && $worst_span <= $leaf_span)} {
    continue
  }

  # the fewest centres that keep every leaf within the span, else the count with the smallest widest leaf
  set least [expr {max([llength $leaves], int(ceil(1.25 * [llength $registers] / $leaf_size)))}]
  set worst_after ""
  for {set count $least} {$count < $least + 4} {incr count} {
    set trial [cluster_registers $registers $count $leaf_size]
    if {[llength [concat {*}$trial]] != [llength $registers]} {
      error "[$gate getName]: [llength [concat {*}$trial]] of [llength $registers] registers grouped"
    }
    set widest 0
    foreach group $trial {
      lassign [span $group] width height
      set widest [expr {max($widest, $width + $height)}]
    }
    if {$worst_after eq "" || $widest < $worst_after} {
      set worst_after $widest
      set groups $trial
    }
    if {$widest <= $leaf_span} {
      break
    }
  }
  if {$worst_after >= $worst_span} {
    utl::info FLW 959 [format "%s keeps its leaves: widest %.1f um, regrouped %.1f um" [$gate getName] \
      [expr {double($worst_span) / $dbu}] [expr {double($worst_after) / $dbu}]]
    continue
  }

  # each old leaf buffer takes the nearest group left
  set pairs {}
  set index 0
  foreach group $groups {
    lassign [centre $group] gx gy
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] bx by
      lappend pairs [list [expr {abs($gx - $bx) + abs($gy - $by)}] $index [lindex $leaf 0]]
    }
    incr index
  }
  set driver_of [dict create]
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index buffer
    if {[dict exists $driver_of $index] || [dict exists $taken $buffer]} {
      continue
    }
    dict set driver_of $index $buffer
    dict set taken $buffer 1
  }

  # each group hangs on the nearest tree buffer above the old leaves, and each of those takes
  # about as many leaves as before
  set feeds [lsort -unique [lmap leaf $leaves {[[lindex $leaf 0] findITerm A] getNet}]]
  set room [expr {int(ceil(double([llength $groups]) / [llength $feeds])) + 1}]
  set pairs {}
  set index 0
  foreach group $groups {
    lassign [centre $group] gx gy
    foreach feed $feeds {
      lassign [[[$feed getFirstOutput] getInst] getLocation] fx fy
      lappend pairs [list [expr {abs($gx - $fx) + abs($gy - $fy)}] $index $feed]
    }
    incr index
  }
  set feed_of [dict create]
  set load [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index feed
    if {[dict exists $feed_of $index] || ([dict exists $load $feed] && [dict get $load $feed] >= $room)} {
      continue
    }
    dict set feed_of $index $feed
    dict incr load $feed
  }

  set index 0
  set new 0
  foreach group $groups {
    lassign [centre $group] gx gy
    set feed [dict get $feed_of $index]
    if {[dict exists $driver_of $index]} {
      set buffer [dict get $driver_of $index]
      set net [[$buffer findITerm Y] getNet]
      set input [$buffer findITerm A]
      if {[$input getNet] ne $feed} {
        $input disconnect
        $input connect $feed
      }
    } else {
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_regroup_$added]
      set net [odb::dbNet_create $block clknet_regroup_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      incr added
      incr new
    }
    foreach iterm $group {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $buffer setLocation [expr {$gx - [$leaf_master getWidth] / 2}] [expr {$gy - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  incr regrouped
  utl::info FLW 956 [format "%s: %d registers from %d leaves into %d (%d new), largest leaf %d to %d registers, widest %.1f to %.1f um" \
    [$gate getName] [llength $registers] [llength $leaves] [llength $groups] $new $worst_size \
    [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] \
    [expr {double($worst_span) / $dbu}] [expr {double($worst_after) / $dbu}]]
}
utl::info FLW 957 "$regrouped clock gates regrouped, $added leaf buffers added"
