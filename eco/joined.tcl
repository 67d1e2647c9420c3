source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage place
set block [ord::get_db_block]
load_released

# JOINED RELEASED NETS

# The released nets that gained a pin lost their wires, among them the region gate feeds that the branch taps join
# and the SRAM clock nets that the BIST clock gates join. They are routed here alone, ahead of every new net and with
# no blockage, so that each takes a route like release 1.0's; the route stage then keeps new wires off the tracks
# beside them as beside every protected net. The new nets are special meanwhile, which both routers pass over.
set joined {}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[eco_net $net]} {
        $net setSpecial
        lappend held $net
    } else {
        lappend joined $net
    }
}
puts "ECO: [llength $joined] released nets to route ahead of [llength $held] new nets"
if {![llength $joined]} { fail "no released net lost its wire" }

set_layer_adjustments
global_route -congestion_report_file $build_dir/joined_congestion.rpt -verbose
detailed_route -output_drc $build_dir/joined_drc.rpt -verbose 1
foreach net $held { $net clearSpecial }
report_markers $build_dir/joined_drc.rpt
if {[markers $build_dir/joined_drc.rpt]} { fail "the joined released nets left router markers" }
foreach net $joined {
    if {[$net getWire] eq "NULL"} { fail "released net [$net getName] is left unrouted" }
}

# Each joined clock net's wire against release 1.0's.
set release [odb::dbDatabase_create]
odb::read_db $release $release_dir/final.odb
set released_block [[$release getChip] getBlock]
proc wire_length {net} {
    set length 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} { incr length [$shape getLength] }
        }
    }
    return $length
}
foreach net $joined {
    if {[$net getSigType] ne "CLOCK"} continue
    set before [wire_length [$released_block findNet [$net getName]]]
    set after [wire_length $net]
    puts [format "ECO: joined clock net %s, %.1f um in release 1.0, %.1f um now (%+.1f%%)" [$net getName] \
        [expr {$before / 1000.0}] [expr {$after / 1000.0}] [expr {100.0 * ($after - $before) / $before}]]
}
odb::dbDatabase_destroy $release
save_stage joined
