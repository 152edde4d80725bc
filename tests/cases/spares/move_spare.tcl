# Bad input for scripts/check_spares: one spare gate moved 1 um east, off
# the site grid, its status kept. The check must fail the placement item.
# usage: DATABASE=placed.odb OUTPUT=bad.odb openroad -no_init -exit move_spare.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gate [$block findInst spare_c000_nand2_1]
if {$gate eq "NULL"} {
    error "spare_c000_nand2_1 is missing from $::env(DATABASE)"
}
# odb refuses to move a FIRM cell, so the status is lifted for the move
set status [$gate getPlacementStatus]
set box [$gate getBBox]
$gate setPlacementStatus PLACED
$gate setLocation [expr {[$box xMin] + $dbu}] [$box yMin]
$gate setPlacementStatus $status
puts "planted cell spare_c000_nand2_1"
write_db $::env(OUTPUT)
