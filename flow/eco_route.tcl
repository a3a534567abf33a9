# design rules, and hold where the level sets ECO_HOLD_MARGIN, on a routed level
# Both corners are loaded and scan_en is left free, as in the flow's constraints, so that one session
# repairs slew and capacitance at both corners, and hold at FF in the functional paths and the scan shifts. It
# repairs on the routed wires' own parasitics, legalizes the new and resized cells, takes the wires off every
# net whose pins changed or moved, and routes those nets again, globally and in detail, with the rest left in
# place. With nothing to repair, the routed database goes on unchanged, byte for byte.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set block [ord::get_db_block]

proc worst {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  sta::time_sta_ui [$path slack]
}
set hold_slack [worst fast min]
set repair_hold [env_var_exists_and_non_empty ECO_HOLD_MARGIN]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 967 [format "routed: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
  [worst slow max] $hold_slack $slew_misses $cap_misses]
if {(!$repair_hold || $hold_slack >= $::env(ECO_HOLD_MARGIN)) && $slew_misses + $cap_misses == 0} {
  utl::info FLW 969 "nothing to repair on the routed wires"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $::env(RESULTS_DIR)/5_4_eco_route.odb
  exit
}
report_checks -path_delay min -group_path_count 5 -format end

# each instance's master and place, and each net's pins, before the repair
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [pins_of $net]
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty ECO_GRT_LOWER_ADJUSTMENT]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
  set_global_routing_layer_adjustment M2-M3 $::env(ECO_GRT_LOWER_ADJUSTMENT)
}
global_route -start_incremental
# the slew margin of the level's earlier repairs, since the flow's extraction and sign-off's differ
set margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0}]
repair_design -slew_margin $margin -verbose
if {$repair_hold && [catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 958 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# The router keeps a net's wires as they are, so a net whose pins changed or moved loses them here.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [pins_of $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 968 "$touched nets routed again"
global_route -end_incremental

# The router can stop on a pin of an untouched net that it finds no access point for (DRT-1231). That net then
# loses its wires as well, and the routing starts again, up to three times.
set log $::env(LOG_DIR)/5_4_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route.drc.rpt -verbose 1} message]} {
    break
  }
  set stream [open $log]
  set lines [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$attempt > 3 || ![string match *DRT-1231* $message] || $lines eq ""} {
    utl::error FLW 978 "detailed routing stopped: $message"
  }
  # the log gives the database's own name, brackets escaped
  set pin [lindex $lines end]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 977 "no net found on $pin after DRT-1231"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::warn FLW 976 "no access point on $pin: its net [[$iterm getNet] getName] is routed again"
}
if {[detailed_route_num_drvs]} {
  utl::warn FLW 979 "[detailed_route_num_drvs] routing violations left after the ECO's routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
