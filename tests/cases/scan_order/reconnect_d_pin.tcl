# Bad input for flow/check_scan_order.tcl: the D pin of one scan flop
# reconnected to another scan flop's QN net, a change of function that touches
# no scan pin. The check must fail and name the D pin.
# usage: DATABASE=6_2_order.odb OUTPUT=bad.odb openroad -no_init -exit reconnect_d_pin.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# the first two scan flops by name whose D and QN pins are on nets
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm D] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} continue
    lappend flops [list [$inst getName] $inst]
}
if {[llength $flops] < 2} {
    error "fewer than two connected scan flops in $::env(DATABASE)"
}
set flops [lsort -index 0 $flops]
set target [lindex $flops 0 1]
set source [lindex $flops 1 1]
set d_pin [$target findITerm D]
set new_net [[$source findITerm QN] getNet]
if {[$d_pin getNet] eq $new_net} {
    error "[$target getName]/D is already on [$source getName]/QN"
}
$d_pin disconnect
$d_pin connect $new_net
puts "planted pin [$target getName]/D"
puts "planted driver -> [$source getName]/QN"
write_db $::env(OUTPUT)
