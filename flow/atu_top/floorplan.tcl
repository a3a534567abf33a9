source [file join [file dirname [info script]] outline.tcl]

# side of the bank that carries its signal pins
set bank_master [[ord::get_db] findMaster atu_bank]
set pin_x 0.0
set pin_count 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
      incr pin_count
    }
  }
}
set pins_east [expr {$pin_x / $pin_count > [$bank_master getWidth] / 2.0}]

# banks
# Banks 0 to 3 form the west column from south to north and banks 4 to 7 the east column. Each
# column is oriented so that the bank's pin edge faces the spine.
set west_orient [expr {$pins_east ? "R0" : "MY"}]
set east_orient [expr {$pins_east ? "MY" : "R0"}]
set placed 0
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] ne "atu_bank"} continue
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 920 "bank instance [$inst getName] has no index"
  }
  set row [expr {$index % 4}]
  set y [lindex $::row_bottom $row]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $::west_column $y] -orientation $west_orient
  } else {
    place_macro -macro_name [$inst getName] -location [list $::east_column $y] -orientation $east_orient
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  utl::error FLW 921 "found $placed bank instances, expected 8"
}

# bus stages
# Stage 1 takes every register that the south bus pins reach and stage 2 every register that
# drives the north bus pins. Each is fenced to a band over the bus pins. The global placer keeps
# other cells out of a fence, so a band across the whole spine walled the spine logic into the
# middle rows (top-place 10): the bands leave the spine open on both sides.
proc fence_cells {name cells x_low y_low x_high y_high} {
  # The fence ends on placement sites and rows, since a cell that straddles its edge fails the
  # detailed placer's region check.
  set site [expr {round(0.054 * $::dbu)}]
  set row [expr {round(0.27 * $::dbu)}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($x_low * $::dbu / $site) * $site}] [expr {round($y_low * $::dbu / $row) * $row}] \
    [expr {round($x_high * $::dbu / $site) * $site}] [expr {round($y_high * $::dbu / $row) * $row}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  utl::info FLW 922 [format "%s: %d registers fenced in %.1f to %.1f um by %.1f to %.1f um" \
    $name [llength $cells] $x_low $x_high $y_low $y_high]
}

proc fence_stage {name registers centre} {
  set half [expr {$::env(TOP_BUS_STAGE_BAND) / 2.0}]
  set middle [expr {($::spine_left + $::fixed_spine_right) / 2.0}]
  set half_width [expr {$::env(TOP_BUS_STAGE_WIDTH) / 2.0}]
  fence_cells $name $registers [expr {$middle - $half_width}] [expr {$centre - $half}] \
    [expr {$middle + $half_width}] [expr {$centre + $half}]
}

set stage_one [get_fanout -from [get_ports {bus_in_valid bus_in_data*}] -flat -only_cells -endpoints_only]
set stage_two [get_fanin -to [get_ports {bus_out_valid bus_out_data*}] -flat -only_cells -startpoints_only]
fence_stage bus_stage_1 $stage_one $::env(TOP_BUS_STAGE_DISTANCE)
fence_stage bus_stage_2 $stage_two [expr {$::die_height - $::env(TOP_BUS_STAGE_DISTANCE)}]

# east port registers
# The capture and launch registers of the east pins are fenced at the spine's east edge, level with
# their pin's mouth. Left to the placer they sat by the walker and the configuration unit, up to
# 240 um from their mouth, and the read data and configuration inputs missed their 450 ps budgets by
# up to 83 ps at the clock stage (top-place 18). A register whose input comes from more than six
# other registers stays free, because fenced it carried its logic's wire to the mouth instead, and
# the read address registers then missed by 113 ps at placement (trial of top-place 19).
set mouth_cells [dict create]
set claimed [dict create]
foreach port [get_ports {m_axi_* cfg_*}] {
  set bterm [$::block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set mouth -1
  for {set index 0} {$index < [llength $::channels]} {incr index} {
    lassign [lindex $::channels $index] low high
    if {$y >= $low && $y <= $high} {
      set mouth $index
    }
  }
  if {$mouth < 0} {
    utl::error FLW 923 "east pin [get_full_name $port] at y [format %.3f $y] um lies in no channel mouth"
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -only_cells -endpoints_only]
  } else {
    set cells [get_fanin -to $port -flat -only_cells -startpoints_only]
  }
  # the low address bits are tied, and their tie cells stay free
  foreach cell $cells {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $claimed $name]} continue
    dict set claimed $name 1
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    set sources [get_fanin -to [get_pins $name/D] -flat -only_cells -startpoints_only]
    set registers [llength [lsearch -all -inline -not [lmap source $sources {sta::sta_to_db_inst $source}] NULL]]
    if {$registers > 6} continue
    dict lappend mouth_cells $mouth $cell
  }
}

dict for {mouth cells} $mouth_cells {
  lassign [lindex $::channels $mouth] low high
  fence_cells east_mouth_$mouth $cells [expr {$::spine_right - $::env(TOP_PORT_FENCE_WIDTH)}] $low $::spine_right $high
}
