# expect: 1 west, north or south pins do not keep their layer and location: bus_in_data\[0\] from south M5
# the first south data pin of the bus moves one M5 track east
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {bus_in_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitchX]
set x0 [expr {[$box xMin] + $pitch}]
set x1 [expr {[$box xMax] + $pitch}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
write_db $::env(CASE_OUTPUT)
