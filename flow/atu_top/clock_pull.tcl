# late leaves pulled in
# The balance that follows only delays early leaves, so a leaf that the tree reaches late stays late. In
# run 28's tree the walker's read beat registers and the merge's pull sequence, in the spine's south
# quarter, were clocked at 606 ps at SS against a median of 489 ps: the tree's regions centre on the
# spine's middle, so their level-5 buffer stood 230 um north of them, and its net reached them through
# two wire buffers with 19 and 7 loads. Each leaf buffer that drives registers alone, in an ungated
# subtree, with a mean register arrival over TOP_CLOCK_PULL_LATE ps after the balance's target, is hung
# instead on the ancestor in its chain that reaches it soonest through a new chain of tree buffers, one
# every TOP_CLOCK_PULL_HOP um, estimated at TOP_CLOCK_PULL_HOP_DELAY ps a hop. Leaves near the end of a
# chain already built from the same ancestor share it. The balance then delays them to its target.
set ::pull_block [ord::get_db_block]
set ::pull_dbu [expr {double([$::pull_block getDbUnitsPerMicron])}]
set ::pull_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set pull_late $::env(TOP_CLOCK_PULL_LATE)
set pull_hop [expr {$::env(TOP_CLOCK_PULL_HOP) * $::pull_dbu}]
set pull_hop_delay $::env(TOP_CLOCK_PULL_HOP_DELAY)
set pull_share [expr {$::env(CLOCK_LEAF_SPAN) * $::pull_dbu}]

# the latest rise at SS of a pin, relative to the clock's edge, in ps
proc pull_arrival {pin_name} {
  set found [::clock_arrival::edges [lindex [[get_pins $pin_name] vertices] 0] rise max]
  set times {}
  dict for {key seconds} $found {
    lassign $key clock corner edge
    if {$clock eq "core_clk" && $corner eq "slow"} {
      lappend times $seconds
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
}

proc pull_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# register arrivals at SS, by the buffer that drives them, for leaves that drive registers alone
proc pull_leaves {} {
  set leaves [dict create]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin corners} $registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend leaves [$driver getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  set pure [dict create]
  dict for {name times} $leaves {
    set net [[[$::pull_block findInst $name] findITerm Y] getNet]
    set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]]
    if {$loads == [llength $times]} {
      dict set pure $name [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
  }
  return $pure
}

# the buffers above a leaf, nearest first, up to a clock gate or the port; empty where a gate is above
proc pull_ancestors {leaf} {
  set found {}
  set inst $leaf
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $found
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return {}
    }
    lappend found $inst
  }
}

set leaves [pull_leaves]
set means [lsort -real [dict values $leaves]]
set target [lindex $means [expr {[llength $means] * $::env(TOP_CLOCK_BALANCE_PERCENTILE) / 100}]]
set late [dict filter $leaves script {name mean} {expr {$mean > $target + $pull_late}}]
utl::info FLW 980 [format "%d of %d register leaves over %.1f ps at SS, %.1f ps after the leaves' percentile target" \
  [dict size $late] [dict size $leaves] [expr {$target + $pull_late}] $pull_late]

# chains built: {ancestor name} -> list of {end buffer, leaves hung on it}
set chains [dict create]
set pulled_names {}
set pulled 0
set added 0
foreach {name mean} [lsort -stride 2 -index 1 -real -decreasing $late] {
  set leaf [$::pull_block findInst $name]
  set ancestors [pull_ancestors $leaf]
  if {![llength $ancestors]} continue
  set now [pull_arrival $name/A]
  lassign [pull_center $leaf] lx ly
  # the arrival at its input that would put its registers on the target
  set desired [expr {$now - ($mean - $target)}]
  set best ""
  set soonest ""
  foreach ancestor $ancestors {
    set out [pull_arrival [$ancestor getName]/Y]
    if {$out eq ""} continue
    lassign [pull_center $ancestor] ax ay
    set hops [expr {max(1, int(ceil((abs($lx - $ax) + abs($ly - $ay)) / $pull_hop)))}]
    set estimate [expr {$out + $hops * $pull_hop_delay}]
    # the nearest ancestor that reaches it by the target keeps most of its path common with the tree
    if {$best eq "" && $estimate <= $desired + $pull_hop_delay / 2.0} {
      set best [list $ancestor $estimate $hops]
    }
    if {$soonest eq "" || $estimate < [lindex $soonest 1]} {
      set soonest [list $ancestor $estimate $hops]
    }
  }
  if {$best eq ""} {
    set best $soonest
  }
  if {$best eq ""} continue
  lassign $best ancestor estimate hops
  if {$now - $estimate < $pull_late} continue
  # an end of a chain from the same ancestor near this leaf takes it
  set end ""
  if {[dict exists $chains [$ancestor getName]]} {
    foreach chain [dict get $chains [$ancestor getName]] {
      lassign [pull_center $chain] ex ey
      if {abs($lx - $ex) + abs($ly - $ey) <= $pull_share} {
        set end $chain
        break
      }
    }
  }
  set input [$leaf findITerm A]
  $input disconnect
  if {$end eq ""} {
    # a chain of tree buffers from beside the ancestor to beside the leaf
    set feed [[$ancestor findITerm Y] getNet]
    lassign [pull_center $ancestor] ax ay
    for {set hop 0} {$hop < $hops} {incr hop} {
      set fraction [expr {$hops == 1 ? 1.0 : double($hop) / ($hops - 1)}]
      set x [expr {int($ax + ($lx - $ax) * $fraction)}]
      set y [expr {int($ay + ($ly - $ay) * $fraction)}]
      set buffer [odb::dbInst_create $::pull_block $::pull_master clkbuf_pull_$added]
      set net [odb::dbNet_create $::pull_block clknet_pull_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
      set end $buffer
      incr added
    }
    dict lappend chains [$ancestor getName] $end
  }
  $input connect [[$end findITerm Y] getNet]
  incr pulled
  lappend pulled_names $name
  utl::info FLW 981 [format "%s (%.1f ps at its registers, %.1f ps at its input) hung on %s through %s, about %.1f ps at its input" \
    $name $mean $now [$ancestor getName] [$end getName] $estimate]
}
detailed_placement
estimate_parasitics -placement
set leaves [pull_leaves]
foreach name $pulled_names {
  if {[dict exists $leaves $name]} {
    utl::info FLW 983 [format "%s now %.1f ps at its registers" $name [dict get $leaves $name]]
  }
}
set means [lsort -real [dict values $leaves]]
utl::info FLW 982 [format "%d leaves pulled in with %d tree buffers; latest leaf now %.1f ps at SS" $pulled $added [lindex $means end]]
