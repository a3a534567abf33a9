# gated leaves
# The tree builder clusters the sinks of a net only above 200 of them. A gated net is cut into leaves
# by the regions of its H-tree alone, and a leaf of a gate whose registers run along the block can take
# 15 registers from 30 um of it. Each gate with a leaf over CLOCK_LEAF_SIZE registers or
# CLOCK_LEAF_SPAN um (width plus height of its registers) has its registers grouped again, by halving
# each group across its longer side. A group is driven by one of the gate's leaf buffers, moved to
# its centre, or by a new one on the net that feeds the nearest of them.
#
# Spread leaves, where CLOCK_LEAF_SPREAD is set above 0: the tree builder's clusters of an ungated
# net keep their register count but not their diameter where registers are sparse, and the top's
# spine had ungated leaves of 16 registers over 150 um of its height (81 ps of clock slew at TT on
# placement parasitics, run 21). After the gated nets, the clock pins (registers and clock gates) on
# any tree buffer that span more than CLOCK_LEAF_SPREAD um (width plus height), or lie further than
# that from the buffer, are cut into the fewest groups within CLOCK_LEAF_SPAN um. A buffer that drives
# only clock pins moves to the group nearest to it and a new buffer on its feed takes each other
# group; one that also drives the tree below it stays, and each far group gets a buffer on its net.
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

# the first count of groups whose widest group (width plus height) fits the span, else the count with the
# smallest widest group, as {widest groups}; sizes gives each count's largest group
proc fewest_groups {name registers counts sizes span} {
  set best ""
  set groups {}
  foreach count $counts size $sizes {
    set trial [cluster_registers $registers $count $size]
    if {[llength [concat {*}$trial]] != [llength $registers]} {
      error "$name: [llength [concat {*}$trial]] of [llength $registers] clock pins grouped"
    }
    set widest 0
    foreach group $trial {
      lassign [span $group] width height
      set widest [expr {max($widest, $width + $height)}]
    }
    if {$best eq "" || $widest < $best} {
      set best $widest
      set groups $trial
    }
    if {$widest <= $span} {
      break
    }
  }
  list $best $groups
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
  set counts [list $least [expr {$least + 1}] [expr {$least + 2}] [expr {$least + 3}]]
  lassign [fewest_groups [$gate getName] $registers $counts [lrepeat 4 $leaf_size] $leaf_span] worst_after groups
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

# spread leaves, of any net
# the clock pins of registers and clock gates on a buffer's output, and whether anything else but the
# tree builder's dummy loads hangs there
proc leaf_sinks {buffer} {
  set output [[$buffer findITerm Y] getNet]
  set sinks {}
  set others 0
  if {$output eq "NULL"} {
    return [list $sinks $others]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      incr others
    }
  }
  list $sinks $others
}

proc distance {point iterms} {
  lassign $point px py
  lassign [centre $iterms] cx cy
  expr {abs($px - $cx) + abs($py - $cy)}
}

set spread 0
if {[info exists ::env(CLOCK_LEAF_SPREAD)]} {
  set spread [expr {$::env(CLOCK_LEAF_SPREAD) * $dbu}]
}
if {$spread > 0} {
  set split 0
  set spread_added 0
  set buffers [lmap inst [$block getInsts] {if {![is_buffer $inst]} continue; set inst}]
  foreach buffer $buffers {
    lassign [leaf_sinks $buffer] sinks others
    if {![llength $sinks]} {
      continue
    }
    lassign [span $sinks] width height
    set before [expr {$width + $height}]
    set location [$buffer getLocation]
    set far [distance $location $sinks]
    if {$before <= $spread && $far <= $spread} {
      continue
    }
    # the fewest groups within the span
    set counts {}
    set sizes {}
    for {set count 1} {$count <= 8 && $count <= [llength $sinks]} {incr count} {
      lappend counts $count
      lappend sizes [expr {int(ceil(double([llength $sinks]) / $count)) + 1}]
    }
    lassign [fewest_groups [$buffer getName] $sinks $counts $sizes $leaf_span] widest_after groups
    set feed [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    set master [$buffer getMaster]
    # A leaf's own buffer moves to the group nearest to it. A buffer that drives more of the tree stays,
    # and each group far from it gets a buffer of its own on its net, one level further down.
    set keep -1
    if {!$others} {
      set best ""
      set index 0
      foreach group $groups {
        set d [distance $location $group]
        if {$best eq "" || $d < $best} {
          set best $d
          set keep $index
        }
        incr index
      }
    } else {
      set feed $net
    }
    set index 0
    set moved 0
    foreach group $groups {
      lassign [centre $group] gx gy
      if {$index == $keep} {
        $buffer setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - [$master getHeight] / 2}]
      } elseif {!$others || [distance $location $group] > $spread || [lindex [span $group] 0] + [lindex [span $group] 1] > $spread} {
        set driver [odb::dbInst_create $block $master clkbuf_spread_$spread_added]
        set group_net [odb::dbNet_create $block clknet_spread_$spread_added]
        $group_net setSigType CLOCK
        [$driver findITerm A] connect $feed
        [$driver findITerm Y] connect $group_net
        incr spread_added
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $group_net
        }
        $driver setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - [$master getHeight] / 2}]
        $driver setPlacementStatus PLACED
        incr moved
      }
      incr index
    }
    if {$keep < 0 && !$moved} {
      continue
    }
    incr split
    utl::info FLW 961 [format "%s: %d clock pins over %.1f um, %.1f um from their buffer, into %d leaves, widest %.1f um%s" \
      [$buffer getName] [llength $sinks] [expr {double($before) / $dbu}] [expr {double($far) / $dbu}] \
      [llength $groups] [expr {double($widest_after) / $dbu}] [expr {$others ? ", a level down" : ""}]]
  }
  utl::info FLW 962 "$split spread leaves cut or moved, $spread_added leaf buffers added"
}
