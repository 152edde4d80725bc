# the timing model of one mode (VIEW_MODE func, shift or capture) at one
# corner (VIEW_CORNER ss, tt or ff), from the database in VIEWS_DB, the SPEF
# in VIEWS_WORK and that mode's SDC view in VIEWS_DIR. bist mode has func's
# constraints but for its case analysis, which holds the same values, so func's
# model serves it. One corner a session, since with several loaded the fast
# model gets the slow clock-to-output.
source [file join [file dirname [info script]] settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set db_dir $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)

if {$mode ni {func shift capture}} {
    error "VIEW_MODE is $mode, not func, shift or capture"
}
# TT takes the SS files' TT twins; the macro has one, typical view for all three
switch $corner {
    ss { set corner_libs $slow_libs }
    tt { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    ff { set corner_libs $fast_libs }
    default { error "VIEW_CORNER is $corner, not ss, tt or ff" }
}
read_views $corner_libs
read_db $db_dir/final.odb
read_spef $work_dir/$design.spef

# write_timing_model counts a port's driving cell into every arc, the clock
# port's too; the top puts its own drivers there, so the model is timed from
# the mode's view without set_driving_cell. The view escapes the slashes of
# flat names for the netlist; this session reads the database's names.
set sdc_in [open $views_dir/${design}_${mode}_$corner.sdc]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set model_lines {}
foreach line $sdc_lines {
    if {![string match set_driving_cell* $line]} {
        lappend model_lines [string map {\\/ /} $line]
    }
}
set model_sdc $views_dir/${design}_model_${mode}_$corner.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [join $model_lines \n]
close $sdc_out

utl::teeStringBegin
read_sdc $model_sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-.*not found} $line]} {
        error "$mode SDC: $line"
    }
}
file delete $model_sdc

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views_dir/${design}_${mode}_$corner.lib
