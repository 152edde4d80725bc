source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm tst_scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port tst_scan_en drives no net"
}

# scan inputs stay tied low until the chains are stitched after global placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_in_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm L] connect $scan_in_low

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        lappend kept "[$inst getName] ($name): no SDFH$size"
        continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $scan_in_low
    incr swapped
}
global_connect

# every register must now be a scan flop
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
        lappend kept "[$inst getName] ($name)"
    }
}

set report [open $build_dir/scan_swap.rpt w]
puts $report "swapped $swapped flops to SDFH, scan enable on net [$scan_enable getName]"
puts $report "registers left without scan: [llength $kept]"
foreach line [lrange $kept 0 49] {
    puts $report "  $line"
}
close $report
puts "swapped $swapped flops to SDFH; registers left without scan: [llength $kept]"
if {[llength $kept] > 0} {
    error "[llength $kept] registers are not scan flops, first: [lindex $kept 0]"
}

write_db $build_dir/4_scan.odb
