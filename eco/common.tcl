# PATHS

# The ECO starts from the released routed database and keeps its own stages apart from it.
set release_dir $build_dir
set build_dir [file normalize [expr {[info exists ::env(ECO_FLOW_DIR)] ? $::env(ECO_FLOW_DIR) : "$project_root/build/eco/flow"}]]
set patch_cells $project_root/build/eco/patch_cells.tcl
set patch_prefix u_memtest.
file mkdir $build_dir

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items { puts $channel $item }
    close $channel
}

proc read_list {path} {
    set channel [open $path]
    set items [split [string trim [read $channel]] \n]
    close $channel
    return $items
}

# Cells and nets that the ECO added: every one not in the released database, whose names the netlist stage keeps.
proc load_released {} {
    set ::released_cells {}
    set ::released_nets {}
    foreach name [read_list $::build_dir/released_cells.txt] { dict set ::released_cells $name 1 }
    foreach name [read_list $::build_dir/released_nets.txt] { dict set ::released_nets $name 1 }
}
proc eco_cell {inst} { return [expr {![dict exists $::released_cells [$inst getName]]}] }
proc eco_net {net} { return [expr {![dict exists $::released_nets [$net getName]]}] }

# The database keeps the brackets of a bit-blasted name escaped, as in "u_banks.capture_a\[3\]".
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
proc plain {name} { return [string map {\\ ""} $name] }

# The nets of a buffered tree, from its root down through the buffers.
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
        }
    }
    return $nets
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}


# REPAIR SCOPE

# Released cells keep their size and released nets their loads, so that repair acts on the new nets alone. The
# gate outputs that feed released pins only, at the pixel abort, the read data, the scan chain's end and a tap
# that took over a released load, and that tap's buffer, are held too, since a buffer there would sit in front of
# released cells. So are the clock nets of the test module's clock gates, whose copies are placed for their delay.
proc hold_released {} {
    set cells 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || ([eco_cell $inst] && ![string match eco_tap_*_released [$inst getName]])} continue
        $inst setDoNotTouch 1
        incr cells
    }
    set nets 0
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![eco_net $net] || [$net getSigType] eq "CLOCK" || $name eq "eco_pixel_abort_net" || [string match eco_scan_tail_*_net $name] || [string match eco_read_data_*_net $name] || [string match eco_tap_*_released_net $name]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "ECO: $cells cells and $nets nets held for the repair"
}

proc free_released {} {
    foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
}

# STAGE STEPS

# Released cells are locked whenever the legaliser runs, so that only new cells move.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![eco_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# The global router's layer adjustments of the released route stage.
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Detailed routing with up to three rounds of antenna repair; returns the nets still in violation.
proc route_detailed {drc_report antenna_report} {
    detailed_route -output_drc $drc_report -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        incr rounds
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 1
    }
    puts "ECO: $rounds antenna repair rounds"
    return [check_antennas -report_file $antenna_report]
}
