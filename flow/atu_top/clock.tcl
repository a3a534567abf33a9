# clock wire
# The tree is routed on M4 to M7, and M5 has about a third of the resistance that the platform
# assumes for clock wires, so the tree would otherwise be sized for wires three times as slow.
set_wire_rc -clock -layer M5

# bank clock pins
# The tree builder would put the banks on a macro tree balanced against the spine's registers, while
# the banks must be clocked ahead of them by their own insertion delay. Their clock pins are taken
# off the net here and fed from a trunk of their own once the registers' tree is built (bank_trunk.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::top_bank_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::top_bank_clocks $iterm
  }
}
foreach iterm $::top_bank_clocks {
  $iterm disconnect
}
utl::info FLW 970 "took [llength $::top_bank_clocks] bank clock pins off [$clock_net getName] for the tree"
