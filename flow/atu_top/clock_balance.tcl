# register clock balance
# The tree builder's last level drives up to 19 leaf buffers over 60 um from one buffer, and the clock
# gates hang on a tree of their own, so in run 13 the registers' clock arrivals at SS spread from 420 to
# 505 ps, which cost the worst setup paths 60 to 80 ps and left port skew at 88.8 ps. Each buffer or
# clock gate that drives registers is delayed here by buffers ahead of its input until its registers'
# mean arrival comes within half a buffer of a common target. Where every branch under one buffer is
# early, the shared part of the delay goes ahead of that buffer instead. Nothing is made earlier.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::balance_master [lindex $::env(CTS_BUF_LIST) 0]
set ::balance_count 0
set block $::block
set balance_step $::env(TOP_CLOCK_BALANCE_STEP)

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# count buffers ahead of a cell's clock input
proc delay_input {inst count} {
  set pins [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]]
  delay_pins $inst $pins $count
}

# count buffers in a chain between a cell and some of its clock loads
proc delay_pins {inst pins count} {
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clkbuf_skew_$::balance_count
    insert_buffer -buffer_cell $::balance_master -load_pins $pins \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name $name -net_name [string map {clkbuf clknet} $name]
    incr ::balance_count
  }
}

# register arrivals at SS and register clock pins, grouped by the cell that drives them
proc leaf_arrivals {} {
  set ::leaf_pins [dict create]
  set leaves [dict create]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin corners} $registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL"} continue
    set driver [clock_driver $iterm]
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    set seconds [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    dict lappend leaves [$driver getName] [sta::time_sta_ui $seconds]
    dict lappend ::leaf_pins [$driver getName] $pin
  }
  return $leaves
}

# a leaf that drives registers alone
proc pure_leaf {name} {
  set output [[$::block findInst $name] getFirstOutput]
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == [llength [dict get $::leaf_pins $name]]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_report {leaves when} {
  set all [lsort -real [concat {*}[dict values $leaves]]]
  set count [llength $all]
  utl::info FLW 975 [format "%s: %d registers under %d leaves, arrival at SS %.1f to %.1f ps, middle 90%% %.1f to %.1f ps" \
    $when $count [dict size $leaves] [lindex $all 0] [lindex $all end] \
    [lindex $all [expr {$count / 20}]] [lindex $all [expr {$count * 19 / 20}]]]
  return $all
}

set leaves [leaf_arrivals]
set all [balance_report $leaves "before the balance"]
set target [lindex $all [expr {[llength $all] * $::env(TOP_CLOCK_BALANCE_PERCENTILE) / 100}]]
utl::info FLW 976 [format "balance target %.1f ps at SS, %.1f ps a buffer" $target $balance_step]

# shared delay ahead of a parent whose loads are all early leaves
set need [dict create]
dict for {name times} $leaves {
  dict set need $name [expr {$target - [mean $times]}]
}
set parents [dict create]
dict for {name value} $need {
  if {![pure_leaf $name]} continue
  set parent [clock_driver [clock_input [$block findInst $name]]]
  if {$parent ne "NULL"} {
    dict lappend parents [$parent getName] $name
  }
}
dict for {parent children} $parents {
  set inst [$block findInst $parent]
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    [$iterm getInst] getName
  }]
  if {![string match BUF* [[$inst getMaster] getName]] || [llength $loads] != [llength $children]} continue
  set shared [tcl::mathfunc::min {*}[lmap child $children {dict get $need $child}]]
  set count [expr {int(floor($shared / $balance_step))}]
  if {$count < 1} continue
  delay_input $inst $count
  foreach child $children {
    dict set need $child [expr {[dict get $need $child] - $count * $balance_step}]
  }
}

# the rest between each leaf and its registers
dict for {name value} $need {
  set count [expr {int(round($value / $balance_step))}]
  if {$count >= 1} {
    delay_pins [$block findInst $name] [dict get $::leaf_pins $name] $count
  }
}
detailed_placement
estimate_parasitics -placement

# one correction on the placed buffers, for the wires that the estimate above did not know
set leaves [leaf_arrivals]
dict for {name times} $leaves {
  set count [expr {int(round(($target - [mean $times]) / $balance_step))}]
  if {$count >= 1} {
    delay_pins [$block findInst $name] [dict get $::leaf_pins $name] $count
  }
}
detailed_placement
estimate_parasitics -placement
balance_report [leaf_arrivals] "after $::balance_count balance buffers"
