# Bad input for flow/check_vt_eco.tcl: one inverter of the database takes
# the next drive strength of its own flavour, a resize that a flavour swap
# must never be. The check must fail and name the instance.
# usage: DATABASE=7_vt.odb OUTPUT=bad.odb openroad -no_init -exit resize_cell.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
    if {[regexp {^INVx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
            && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster INVx2_ASAP7_75t_$flavour]
        puts "planted instance [$inst getName]"
        break
    }
}
write_db $::env(OUTPUT)
