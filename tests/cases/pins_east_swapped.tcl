# expect: east pins change their order from position [0-9]+ south to north: m_axi_ar
# the two southernmost east pins, m_axi_arvalid and m_axi_arready, trade places
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set first [lindex [[$block findBTerm m_axi_arvalid] getBPins] 0]
set second [lindex [[$block findBTerm m_axi_arready] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set places {}
foreach box [list $first_box $second_box] {
  lappend places [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}[lindex $places 1]
odb::dbBox_create $second {*}[lindex $places 0]
write_db $::env(CASE_OUTPUT)
