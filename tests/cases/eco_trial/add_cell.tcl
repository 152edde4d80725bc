# Bad input for the trial's frozen check: one buffer added on top of a
# filler cell, unconnected. The check must fail on it, since a metal-only
# change adds no cell.
# usage: DATABASE=eco_trial.odb OUTPUT=bad.odb openroad -no_init -exit add_cell.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

set filler NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        set filler $inst
        break
    }
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "BUFx2_ASAP7_75t_R is not in $::env(DATABASE)"
}

# a filler's place, or the first row's start in a database without fill
if {$filler ne "NULL"} {
    lassign [$filler getOrigin] x y
    set orient [$filler getOrient]
} else {
    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
}
set added [odb::dbInst_create $block $master trial_added_buffer]
$added setOrient $orient
$added setLocation $x $y
$added setPlacementStatus PLACED
puts "planted cell trial_added_buffer at $x $y"
write_db $::env(OUTPUT)
