source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage place
set block [ord::get_db_block]
load_released

# JOINED RELEASED CLOCK NETS

# The joined clock nets are routed first and alone, ahead of every other net, so that each takes a route like
# release 1.0's. Routed in one pass with the joined signal nets, clock_sram_west_1_net kept its wire within
# 3.4% of release 1.0's but ran beside four rerouted signal nets on Metal5 for 223 um and read +30.9% of
# capacitance (run 018's development layout). The joined stage then routes the joined signal nets with
# blockages beside these wires, and the route stage keeps every new wire off those tracks as well. Alone on an
# empty grid the global router still gives some of them other layers than release 1.0's (DR-30).
lassign [unrouted_nets] joined_clocks joined_signals held
puts "ECO: [llength $joined_clocks] released clock nets to route ahead of [llength $joined_signals] released signal nets\
and [llength $held] new nets"
if {![llength $joined_clocks]} { fail "no released clock net lost its wire" }
hold_nets [concat $joined_signals $held]

set_layer_adjustments
global_route -congestion_report_file $build_dir/joined_clocks_congestion.rpt -verbose
detailed_route -output_drc $build_dir/joined_clocks_drc.rpt -verbose 1
report_markers $build_dir/joined_clocks_drc.rpt
if {[markers $build_dir/joined_clocks_drc.rpt]} { fail "the joined released clock nets left router markers" }
foreach net $joined_clocks {
    if {[$net getWire] eq "NULL"} { fail "released clock net [$net getName] is left unrouted" }
}
foreach net [concat $joined_signals $held] { $net clearSpecial }
write_list $build_dir/joined_clocks.txt [lmap net $joined_clocks { $net getName }]
save_stage joined_clocks
