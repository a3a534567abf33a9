# expect: pins off their edge: [1-9].* FAIL
# one request pin of stream 0 moves from the west edge to the east edge
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {req_valid[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set half [expr {[$layer getWidth] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 240}] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
write_db $::env(CASE_OUTPUT)
