# Rotated SRAM and moved capture pin

# Lay one SRAM of profile 1 flat, pins to the south
set sram [$block findInst u_update1.u_sram2.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0

# Move dn_valid to the middle of the north edge
set port [$block findBTerm dn_valid]
set layer [$tech findLayer Metal2]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {$x - 100}] [expr {[$die yMax] - 520}] [expr {$x + 100}] [$die yMax]
$pin setPlacementStatus PLACED
