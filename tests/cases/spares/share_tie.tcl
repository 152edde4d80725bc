# Bad input for scripts/check_spares: the tie of one spare gate's second
# input removed and that input put on the first input's tie net, so two pins
# share one tie. The check must fail the tie item and name both pins.
# usage: DATABASE=placed.odb OUTPUT=bad.odb openroad -no_init -exit share_tie.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

set gate [$block findInst spare_c000_nand2_1]
set kept_tie [$block findInst spare_c000_nand2_1_tie_A]
set removed_tie [$block findInst spare_c000_nand2_1_tie_B]
if {$gate eq "NULL" || $kept_tie eq "NULL" || $removed_tie eq "NULL"} {
    error "spare_c000_nand2_1 or its ties are missing from $::env(DATABASE)"
}
set removed_net [[$removed_tie findITerm L] getNet]
set shared_net [[$kept_tie findITerm L] getNet]
odb::dbInst_destroy $removed_tie
if {$removed_net ne "NULL"} {
    odb::dbNet_destroy $removed_net
}
set pin [$gate findITerm B]
$pin disconnect
$pin connect $shared_net
puts "planted pins spare_c000_nand2_1/A spare_c000_nand2_1/B on [$shared_net getName]"
write_db $::env(OUTPUT)
