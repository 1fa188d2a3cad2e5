# Supply pins on the M9 straps, where the chip's bumps connect and the drop analysis feeds the
# grid. They replace the grid's edge pins, so that the abstract offers the supply on M9 alone.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $layer} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    utl::error FLW 990 "no M9 strap on $name for its supply pins"
  }
  utl::info FLW 990 "$name: $straps supply pins on the M9 straps"
}
