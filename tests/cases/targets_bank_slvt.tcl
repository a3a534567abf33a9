# expect: SLVT share.* FAIL
# every second LVT cell of the final bank takes its SLVT twin, well past the limit
read_db $::env(CASE_INPUT)
set db [ord::get_db]
set swap 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [incr swap] % 2} {
    $inst swapMaster $master
  }
}
write_db $::env(CASE_OUTPUT)
