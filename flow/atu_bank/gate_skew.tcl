# late clock gates
# A clock gate is clocked ahead of its registers by its own delay and its subtree, about 100 ps
# here. The result registers of the miss queue take an enable that depends on the fence compare,
# which then misses setup at the gate after repair while the registers themselves have over 250 ps
# to spare. Such a gate gets tree buffers ahead of its clock pin, one at a time, until its enable
# has GATE_SKEW_TARGET ps or the paths launched by its registers would keep less than
# GATE_SKEW_RESERVE ps. A gate with a register on a port path keeps its clock, because the port
# budgets count from the registers' mean arrival.
set block [ord::get_db_block]
set master [lindex $::env(CTS_BUF_LIST) 0]

set port_registers [dict create]
set ends [lmap path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  $path pin
}]
set starts [lmap path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lindex [[$path path] pins] end
}]
foreach pin [concat $ends $starts] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

proc gated_registers {net} {
  set found {}
  # the tree builder's dummy loads are buffers that drive nothing
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

proc launch_slack {registers} {
  set worst 1e9
  foreach inst $registers {
    set output [get_pins [$inst getName]/QN]
    set worst [expr {min($worst, [get_property $output slack_max])}]
  }
  return $worst
}

set delayed 0
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [get_pins [$gate getName]/ENA]
  if {[get_property $enable slack_max] >= $::env(GATE_SKEW_TARGET)} {
    continue
  }
  set registers [gated_registers [[$gate findITerm GCLK] getNet]]
  set on_ports [llength [lmap inst $registers {
    if {![dict exists $port_registers [$inst getName]]} continue
    set inst
  }]]
  if {$on_ports} {
    utl::info FLW 955 [format "%s keeps its clock: enable %.1f ps, %d of its registers on port paths" \
      [$gate getName] [get_property $enable slack_max] $on_ports]
    continue
  }
  set count 0
  set limit [expr {[info exists ::env(GATE_SKEW_LIMIT)] ? $::env(GATE_SKEW_LIMIT) : 1000}]
  while {[get_property $enable slack_max] < $::env(GATE_SKEW_TARGET) && [launch_slack $registers] > $::env(GATE_SKEW_RESERVE)
         && $count < $limit} {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $master -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name clkbuf_gate_$added -net_name clknet_gate_$added
    incr count
    incr added
  }
  if {$count} {
    incr delayed
    utl::info FLW 953 [format "%s delayed by %d tree buffers: enable %.1f ps, its %d registers launch with %.1f ps" \
      [$gate getName] $count [get_property $enable slack_max] [llength $registers] [launch_slack $registers]]
  }
}
utl::info FLW 954 "$delayed clock gates delayed by $added buffers"
