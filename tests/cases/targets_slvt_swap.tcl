# Every logic cell swapped for its SLVT twin
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL}]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
