# Bad input for the trial's frozen check: one spare cell that the trial took
# moved east by one site, its status kept. The check must fail on it, since
# a metal-only change moves no cell (design review DR-16).
# usage: DATABASE=eco_trial.odb OUTPUT=bad.odb openroad -no_init -exit move_spare.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# a spare gate whose input is off its tie: the trial took it
set moved NULL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c[0-9]+_[a-z0-9]+_[0-9]+$} $name] || [string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![string match ${name}_tie_* [$net getName]]} {
            set moved $inst
        }
    }
    if {$moved ne "NULL"} break
}
if {$moved eq "NULL"} {
    error "no spare taken in $::env(DATABASE): it is not a trial database"
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# odb refuses to move a FIRM cell, so the status is lifted for the move
set status [$moved getPlacementStatus]
set box [$moved getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + $site_width}] [$box yMin]
$moved setPlacementStatus $status
puts "planted cell [$moved getName]"
write_db $::env(OUTPUT)
