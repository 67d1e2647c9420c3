source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] report_inputs.tcl]

# INPUTS

set eco_file [input_file WIRING_ODB]
set base_file [input_file WIRING_BASE_ODB]
set released_cells_file [input_file WIRING_RELEASED_CELLS [file dirname $eco_file]/released_cells.txt]
set released_nets_file [input_file WIRING_RELEASED_NETS [file dirname $eco_file]/released_nets.txt]
if {![info exists ::env(WIRING_OUTPUT)] || $::env(WIRING_OUTPUT) eq ""} { fail "WIRING_OUTPUT must name the table to write" }
set output_file [file normalize $::env(WIRING_OUTPUT)]
file mkdir [file dirname $output_file]

set released_cells [read_names $released_cells_file]
set released_nets [read_names $released_nets_file]

# DATABASES

# The base is read into a database of its own, so that OpenROAD's own commands see the ECO.
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $base_file} message]} { fail "cannot read $base_file: $message" }
if {[$base_db getChip] eq "NULL" || [[$base_db getChip] getBlock] eq "NULL"} { fail "$base_file holds no block" }
set base_block [[$base_db getChip] getBlock]
if {[catch {read_db $eco_file} message]} { fail "cannot read $eco_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$eco_file holds no block" }
set micron [expr {double([$block getDbUnitsPerMicron])}]
if {[$base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} { fail "the two databases differ in units" }

# WIRES

proc term_name {iterm bterm} {
    if {$iterm ne "NULL"} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    if {$bterm ne "NULL"} { return "port [$bterm getName]" }
    return ""
}

# Returns the segment length in database units, the shapes as a sorted list and the wire's encoding. Segments
# are measured between their end points, as report_wire_length does. The path iterator skips the router's
# patches (RECT entries), so they are taken from the encoding, with the point and layer before them. Terminal
# and block via ids in the encoding are replaced by names, since the two databases number them apart.
proc wire_record {block net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {0 {} {} {}} }

    set length 0
    set layers {}
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes "via [$via getName] $box"
            } else {
                set layer [[$path_shape cget -layer] getName]
                lappend shapes "$layer $box"
                incr length [$shape getLength]
                dict incr layers $layer [$shape getLength]
            }
        }
    }

    set encoding {}
    set x 0
    set y 0
    set layer_id 0
    set entries [$wire length]
    for {set index 0} {$index < $entries} {incr index} {
        set opcode [$wire getOpcode $index]
        set data [$wire getData $index]
        switch [expr {$opcode & 31}] {
            0 - 1 - 13 { set layer_id $data }
            4 { set x $data }
            5 { set y $data }
            7 { set data [[odb::dbVia_getVia $block $data] getName] }
            9 { set data [term_name [odb::dbITerm_getITerm $block $data] NULL] }
            10 { set data [term_name NULL [odb::dbBTerm_getBTerm $block $data]] }
            14 {
                set corners [list $data]
                for {set offset 1} {$offset <= 3} {incr offset} { lappend corners [$wire getData [expr {$index + $offset}]] }
                lappend shapes "patch $layer_id $x $y $corners"
            }
        }
        lappend encoding $opcode:$data
    }
    return [list $length [lsort $shapes] $encoding $layers]
}

proc wire_records {block} {
    set records {}
    foreach net [$block getNets] { dict set records [$net getName] [wire_record $block $net] }
    return $records
}
set base_wires [wire_records $base_block]
set eco_wires [wire_records $block]

proc total_length {records} {
    set total 0
    dict for {name record} $records { incr total [lindex $record 0] }
    return $total
}
set base_total [total_length $base_wires]
set eco_total [total_length $eco_wires]

# CROSS-CHECK WITH OPENROAD

# The ECO's length on every layer must be the one that report_wire_length gives for the detailed routes, to the
# report's rounding. Its per-net file is not used, because those figures run about 1% above its own layer table.
suppress_message GRT 239
utl::redirectStringBegin
report_wire_length -net * -detailed_route -summary
set report [utl::redirectStringEnd]
set reported {}
foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)um\s+\d+%$} $line -> layer length]} { dict set reported $layer $length }
}
if {![dict size $reported]} { fail "no layer table in the report_wire_length output:\n$report" }
set eco_layers {}
dict for {name record} $eco_wires {
    dict for {layer length} [lindex $record 3] { dict incr eco_layers $layer $length }
}
set mismatches 0
foreach layer [lsort -unique [concat [dict keys $reported] [dict keys $eco_layers]]] {
    set length [expr {[dict exists $eco_layers $layer] ? [dict get $eco_layers $layer] / $micron : 0.0}]
    set other [expr {[dict exists $reported $layer] ? [dict get $reported $layer] : 0.0}]
    if {abs($length - $other) > 0.006} {
        puts "WIRING-ERROR: $layer holds [format %.3f $length] um of wire here, report_wire_length gives $other um"
        incr mismatches
    }
}
if {$mismatches} { fail "the wire length differs from report_wire_length on $mismatches layers" }
set reported_total [tcl::mathop::+ {*}[dict values $reported]]

# RELEASED NETS AND CELLS

# The lists must name the base database's own nets and cells, exactly.
dict for {name record} $base_wires {
    if {![dict exists $released_nets $name]} { fail "base net $name is not in $released_nets_file" }
}
if {[dict size $released_nets] != [dict size $base_wires]} { fail "$released_nets_file names nets that the base does not hold" }
set base_cells 0
foreach inst [$base_block getInsts] {
    if {![dict exists $released_cells [$inst getName]]} { fail "base cell [$inst getName] is not in $released_cells_file" }
    incr base_cells
}
if {[dict size $released_cells] != $base_cells} { fail "$released_cells_file names cells that the base does not hold" }

set cells_moved 0
set cells_removed 0
set fill_removed 0
foreach inst [$base_block getInsts] {
    set eco_inst [$block findInst [$inst getName]]
    if {$eco_inst eq "NULL"} {
        if {[[$inst getMaster] isFiller]} { incr fill_removed } else { incr cells_removed }
    } elseif {[$eco_inst getLocation] ne [$inst getLocation] || [$eco_inst getOrient] ne [$inst getOrient]} {
        incr cells_moved
    }
}

# A released net is rerouted when its wire encoding differs from the base. The ECO database is the base read,
# edited and written again, so an untouched wire keeps its encoding entry for entry; a wire that was destroyed
# and routed again to the same shapes is caught only where the router wrote them in another order.
set rerouted {}
set rerouted_same_shapes 0
set removed {}
dict for {name record} $base_wires {
    if {![dict exists $eco_wires $name]} {
        dict set removed $name [lindex $record 0]
        continue
    }
    set eco_record [dict get $eco_wires $name]
    if {[lindex $eco_record 2] eq [lindex $record 2]} continue
    dict set rerouted $name [list [lindex $record 0] [lindex $eco_record 0]]
    if {[lindex $eco_record 1] eq [lindex $record 1]} { incr rerouted_same_shapes }
}

proc net_pins {block name} {
    set net [$block findNet $name]
    set pins [lmap iterm [$net getITerms] { term_name $iterm NULL }]
    foreach bterm [$net getBTerms] { lappend pins [term_name NULL $bterm] }
    return [lsort $pins]
}
set repinned {0 0}
set same_pins {0 0}
dict for {name lengths} $rerouted {
    lassign $lengths before after
    set group [expr {[net_pins $base_block $name] eq [net_pins $block $name] ? "same_pins" : "repinned"}]
    lassign [set $group] count growth
    set $group [list [incr count] [expr {$growth + $after - $before}]]
}

# NEW NET KINDS

# Each new net goes to the first kind that it matches, in the order below. A new clock gate's scan enable pin is
# left to the scan-enable tree that drives it.
set kinds {bist taps read_data clock scan trees repair rest}
set kind_labels {
    bist      "into macro BIST pins (A_BIST_*)"
    taps      "read-register taps and chains (eco_tap_*)"
    read_data "read data into the register file"
    clock     "clock nets and clock gate pins"
    scan      "scan chain (SCD pins, eco_scan_head/tail)"
    trees     "reset and scan-enable trees"
    repair    "repair buffer nets"
    rest      "rest"
}

proc net_kind {net} {
    set name [$net getName]
    set kind rest
    if {[$net getSigType] eq "CLOCK"} { set kind clock }
    if {[string match *read_extra* $name]} { set kind read_data }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        set pin [[$iterm getMTerm] getName]
        set new [expr {![dict exists $::released_cells $cell]}]
        set match ""
        if {[[$inst getMaster] isBlock] && [string match A_BIST_* $pin]} {
            set match bist
        } elseif {[string match eco_tap_* $cell]} {
            set match taps
        } elseif {[string match eco_read_data_* $cell]} {
            set match read_data
        } elseif {$new && [[$inst getMaster] findMTerm GCLK] ne "NULL" && $pin ne "SCE"} {
            set match clock
        } elseif {$pin eq "SCD" || [string match eco_scan_head* $cell] || [string match eco_scan_tail* $cell]} {
            set match scan
        } elseif {[string match eco_reset_* $cell] || [string match eco_scan_enable_* $cell]} {
            set match trees
        } elseif {$new && [regexp {^(wire|fanout|max_length|load_slew|rebuffer)\d} $cell]} {
            set match repair
        }
        if {$match ne "" && [lsearch $::kinds $match] < [lsearch $::kinds $kind]} { set kind $match }
    }
    return $kind
}

set kind_of {}
foreach net [$block getNets] {
    if {![dict exists $released_nets [$net getName]]} { dict set kind_of [$net getName] [net_kind $net] }
}
set new_nets [dict size $kind_of]

proc add_net {kind name} {
    set length [lindex [dict get $::eco_wires $name] 0]
    dict incr ::kind_nets $kind
    dict incr ::kind_length $kind $length
    if {$length > [lindex [dict get $::kind_longest $kind] 1]} { dict set ::kind_longest $kind [list $name $length] }
}

# A repair buffer net is also counted under what its buffers lead to: the first kind, in the same order, among
# the nets reached downstream through repair buffers, or released loads.
proc repair_buffer {inst} {
    return [expr {![dict exists $::released_cells [$inst getName]] && [regexp {^(wire|fanout|max_length|load_slew|rebuffer)\d} [$inst getName]]}]
}
proc repair_target {net} {
    set reached [list $net]
    set target ""
    for {set index 0} {$index < [llength $reached]} {incr index} {
        set current [lindex $reached $index]
        set name [$current getName]
        if {![dict exists $::kind_of $name]} {
            set kind released
        } else {
            set kind [dict get $::kind_of $name]
        }
        if {$kind ni {repair rest} && ($target eq "" || [lsearch $::targets $kind] < [lsearch $::targets $target])} { set target $kind }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![repair_buffer [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $reached} { lappend reached [$output getNet] }
            }
        }
    }
    return [expr {$target eq "" ? "rest" : $target}]
}
set targets [concat [lrange $kinds 0 end-2] released rest]
set target_labels {
    bist      "macro BIST pins"
    taps      "taps and chains"
    read_data "register file read data"
    clock     "clock nets"
    scan      "scan chain"
    trees     "reset and scan-enable trees"
    released  "released loads"
    rest      "other new logic"
}

foreach kind [concat $kinds [lmap target $targets { string cat repair_ $target }]] {
    dict set kind_nets $kind 0
    dict set kind_length $kind 0
    dict set kind_longest $kind {"" 0}
}
dict for {name kind} $kind_of {
    add_net $kind $name
    if {$kind eq "repair"} { add_net repair_[repair_target [$block findNet $name]] $name }
}

# PLACEMENT

proc cell_spread {pattern} {
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    set bounds {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $bounds]} { set bounds $corners }
        set bounds [list [expr {min([lindex $bounds 0], [$box xMin])}] [expr {min([lindex $bounds 1], [$box yMin])}] \
            [expr {max([lindex $bounds 2], [$box xMax])}] [expr {max([lindex $bounds 3], [$box yMax])}]]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} { fail "no cell is named $pattern" }
    return [list $count {*}[lmap value $bounds { expr {$value / $::micron} }] [expr {$x_sum / $count / $::micron}] [expr {$y_sum / $count / $::micron}]]
}

# REPORT

proc plain {name} { return [string map {\\ ""} $name] }
proc mm {length} { return [format %.3f [expr {$length / $::micron / 1000.0}]] }
proc um {length} { return [format %.1f [expr {$length / $::micron}]] }
proc longest_text {name length} { return [expr {$name eq "" ? "none" : "[plain $name] ([um $length] um)"}] }

set lines [list "Routed wire of the ECO against the base ([$block getName], scripts/eco_wiring.tcl)" \
    "  ECO        $eco_file" \
    "  base       $base_file" \
    "  released   $released_cells_file ([dict size $released_cells] cells)" \
    "             $released_nets_file ([dict size $released_nets] nets)" \
    "  length     segments of every net's dbWire between their end points, vias and patches not counted" \
    "  check      report_wire_length -detailed_route gives the same ECO length on every layer ([format %.3f [expr {$reported_total / 1000.0}]] mm)" \
    "" "TOTAL WIRE" \
    [format "  %-10s %8s %12s" design nets "wire mm"] \
    [format "  %-10s %8d %12s" base [dict size $base_wires] [mm $base_total]] \
    [format "  %-10s %8d %12s" ECO [dict size $eco_wires] [mm $eco_total]] \
    [format "  %-10s %8s %12s (%+.1f%%)" growth "" [mm [expr {$eco_total - $base_total}]] [expr {100.0 * ($eco_total - $base_total) / $base_total}]]]

set rerouted_before 0
set rerouted_after 0
set widest {"" 0}
set longest_rerouted {"" 0}
dict for {name lengths} $rerouted {
    lassign $lengths before after
    incr rerouted_before $before
    incr rerouted_after $after
    if {$after - $before > [lindex $widest 1]} { set widest [list $name [expr {$after - $before}]] }
    if {$after > [lindex $longest_rerouted 1]} { set longest_rerouted [list $name $after] }
}
set removed_length [expr {[dict size $removed] ? [tcl::mathop::+ {*}[dict values $removed]] : 0}]
set longest_removed {"" 0}
dict for {name length} $removed { if {$length > [lindex $longest_removed 1]} { set longest_removed [list $name $length] } }

set row "  %-50s %6s %10s %10s %10s  %s"
lappend lines "" "GROWTH BY KIND" [format $row kind nets "before mm" "after mm" "growth mm" "longest net after the ECO"]
lappend lines [format $row "released nets rerouted" [dict size $rerouted] [mm $rerouted_before] \
    [mm $rerouted_after] [mm [expr {$rerouted_after - $rerouted_before}]] [longest_text {*}$longest_rerouted]]
lappend lines [format $row "released nets removed" [dict size $removed] [mm $removed_length] \
    [mm 0] [mm [expr {-$removed_length}]] "longest before: [longest_text {*}$longest_removed]"]
set split_total [expr {$rerouted_after - $rerouted_before - $removed_length}]
foreach kind $kinds {
    set length [dict get $kind_length $kind]
    incr split_total $length
    lappend lines [format $row "new: [dict get $kind_labels $kind]" [dict get $kind_nets $kind] \
        "-" [mm $length] [mm $length] [longest_text {*}[dict get $kind_longest $kind]]]
    if {$kind ne "repair"} continue
    foreach target $targets {
        set length [dict get $kind_length repair_$target]
        lappend lines [format $row "  toward [dict get $target_labels $target]" [dict get $kind_nets repair_$target] \
            "" "" [mm $length] [longest_text {*}[dict get $kind_longest repair_$target]]]
    }
}
lappend lines [format $row "sum of the kinds" "" "" "" [mm $split_total] ""]
if {$split_total != $eco_total - $base_total} { fail "the kinds add up to [mm $split_total] mm, not the growth of [mm [expr {$eco_total - $base_total}]] mm" }
foreach kind $kinds {
    if {![dict get $kind_nets $kind]} { lappend lines "  note: no new net is of the kind \"[dict get $kind_labels $kind]\"" }
}
lappend lines "  Largest growth of a rerouted net: [longest_text {*}$widest]"

lappend lines "" "RELEASED NETS REROUTED" \
    "  A released net counts when its wire encoding differs from the base (shapes, their order or the router's" \
    "  patches). Removed released nets are counted apart." \
    [format "  %-56s %6d" "rerouted" [dict size $rerouted]] \
    [format "  %-56s %6d" "  with other shapes" [expr {[dict size $rerouted] - $rerouted_same_shapes}]] \
    [format "  %-56s %6d" "  with the same shapes, written again" $rerouted_same_shapes] \
    [format "  %-56s %6d  growth %s mm" "  with pins added or removed" [lindex $repinned 0] [mm [lindex $repinned 1]]] \
    [format "  %-56s %6d  growth %s mm" "  with the same pins" [lindex $same_pins 0] [mm [lindex $same_pins 1]]] \
    [format "  %-56s %6d" "released nets removed" [dict size $removed]] \
    [format "  %-56s %6d" "new nets" $new_nets] \
    [format "  %-56s %6d" "nets with other shapes, new and removed ones included" [expr {[dict size $rerouted] - $rerouted_same_shapes + [dict size $removed] + $new_nets}]] \
    [format "  %-56s %6d" "released cells removed, fill cells apart" $cells_removed] \
    [format "  %-56s %6d" "released fill cells removed" $fill_removed] \
    [format "  %-56s %6d" "released cells moved or turned" $cells_moved]

lappend lines "" "PLACEMENT (um)" [format "  %-32s %6s %25s %25s %21s" cells count "x range" "y range" centroid]
foreach pattern {u_memtest.* u_reg_file.*} {
    lassign [cell_spread $pattern] count x_low y_low x_high y_high x_centre y_centre
    lappend lines [format "  %-32s %6d %11.1f .. %-10.1f %11.1f .. %-10.1f (%7.1f, %7.1f)" $pattern $count $x_low $x_high $y_low $y_high $x_centre $y_centre]
}
foreach name {u_banks.u_bank_a.u_macro u_banks.u_bank_b.u_macro u_records.u_queue_low.u_macro u_records.u_queue_high.u_macro} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no macro $name" }
    set box [$inst getBBox]
    lappend lines [format "  %-32s %6s %11.1f .. %-10.1f %11.1f .. %-10.1f" $name "" [expr {[$box xMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
}

set channel [open $output_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
