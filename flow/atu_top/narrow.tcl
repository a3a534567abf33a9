# pins.tcl and floorplan.tcl centre the bus between ::spine_left and ::fixed_spine_right, which
# outline.tcl derives from the die it is run on. On the narrowed die every value it sets is replaced,
# so that the centre is the full-width die's and the bus pins and stages keep their places. The
# full-width die is sized here as config.mk sizes it, on the 0.054 um grid.
proc keep_full_width_centre {args} {
  set full_bank [expr {$::bank_width + $::env(BANK_NARROW_UM)}]
  set full_width [expr {2 * ($::env(TOP_PORT_STRIP) + $full_bank + $::env(TOP_PIN_GAP)) + $::env(TOP_FULL_SPINE)}]
  set full_width [expr {int($full_width / 0.054 + 0.999) * 0.054}]
  set full_spine_left [expr {$::env(TOP_PORT_STRIP) + $full_bank + $::env(TOP_PIN_GAP)}]
  set full_spine_right [expr {$full_width - $::env(TOP_PORT_STRIP) - $full_bank - $::env(TOP_PIN_GAP)}]
  set full_fixed_right [expr {$full_spine_right - (0.025 * $full_width + 3.0)}]
  set ::fixed_spine_right [expr {$full_spine_left + $full_fixed_right - $::spine_left}]
  utl::info FLW 980 [format "narrowed die %.3f um, full-width die %.3f um, bus centred at x %.3f um" \
    $::die_width $full_width [expr {($full_spine_left + $full_fixed_right) / 2.0}]]
}

trace add variable ::fixed_spine_right write keep_full_width_centre
