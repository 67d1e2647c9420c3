source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage joined_clocks
set block [ord::get_db_block]
load_released

# JOINED RELEASED SIGNAL NETS

# The joined signal nets are routed ahead of every new net, with the route stage's blockages beside every
# protected released wire, the joined clock nets' new wires among them, so that none runs beside a clock net.
lassign [unrouted_nets] none joined_signals held
if {[llength $none]} { fail "[llength $none] joined released clock nets have no wire" }
puts "ECO: [llength $joined_signals] released signal nets to route ahead of [llength $held] new nets"
if {![llength $joined_signals]} { fail "no released signal net lost its wire" }
hold_nets $held

set_layer_adjustments
set blockages [protect_wires [protected_nets]]
global_route -congestion_report_file $build_dir/joined_congestion.rpt -verbose
detailed_route -output_drc $build_dir/joined_drc.rpt -verbose 1
unprotect_wires $blockages
foreach net $held { $net clearSpecial }
# The router keeps the blockages of its session, so only the markers between nets stand in the saved layout.
report_markers $build_dir/joined_drc.rpt
if {[markers $build_dir/joined_drc.rpt 1]} { fail "the joined released signal nets left router markers between nets" }
foreach net $joined_signals {
    if {[$net getWire] eq "NULL"} { fail "released net [$net getName] is left unrouted" }
}

set release [odb::dbDatabase_create]
odb::read_db $release $release_dir/final.odb
set released_block [[$release getChip] getBlock]
# Each joined clock net's wire against release 1.0's, after the signal nets' route, which can rip a clock wire up.
foreach name [read_list $build_dir/joined_clocks.txt] {
    set net [$block findNet $name]
    set before [wire_length [$released_block findNet [$net getName]]]
    set after [wire_length $net]
    puts [format "ECO: joined clock net %s, %.1f um in release 1.0, %.1f um now (%+.1f%%)" [$net getName] \
        [expr {$before / 1000.0}] [expr {$after / 1000.0}] [expr {100.0 * ($after - $before) / $before}]]
}
odb::dbDatabase_destroy $release
save_stage joined
