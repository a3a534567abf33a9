# clock gate clones
# The tree builder clones a clock gate whose registers it finds in clusters far apart, and the clone
# takes the gate's enable net with it. On run 25 the merge's response and skid gates of stream 0 got
# clones 178 um south of their enable logic, whose enables then missed by 171 ps after the gate skew
# stage's most. Each clone's subtree is hung on its original gate again through a tree buffer
# beside the gate, and the long clock net that this leaves is buffered like the tree's own.
set block [ord::get_db_block]
set tree_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set merged 0
foreach clone [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$clone getName] -> original_name]
      || ![string match ICG* [[$clone getMaster] getName]]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    utl::error FLW 977 "[$clone getName] has no original gate $original_name"
  }
  set clone_output [[$clone findITerm GCLK] getNet]
  set output [[$original findITerm GCLK] getNet]
  set loads [lmap iterm [$clone_output getITerms] {if {[$iterm getInst] eq $clone} continue; set iterm}]
  set buffer [odb::dbInst_create $block $tree_buffer clkbuf_unclone_$merged]
  set far [odb::dbNet_create $block clknet_unclone_$merged]
  $far setSigType CLOCK
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $far
  lassign [$original getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far
  }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_output
  incr merged
  utl::info FLW 978 "[$original getName] takes back the [llength $loads] loads of its clone"
}
if {$merged} {
  estimate_parasitics -placement
  repair_clock_nets
}
