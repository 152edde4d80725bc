# Bad input for flow/check_vt_eco.tcl: one buffer of the database moves one
# site west. The check must fail and name the instance.
# usage: DATABASE=7_vt.odb OUTPUT=bad.odb openroad -no_init -exit move_cell.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getOrigin] x y
        $inst setOrigin [expr {$x - [[[$inst getMaster] getSite] getWidth]}] $y
        puts "planted instance [$inst getName]"
        break
    }
}
write_db $::env(OUTPUT)
