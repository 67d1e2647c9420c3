source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] report_inputs.tcl]

# INPUTS

set step [expr {[info exists ::env(SHIFT_STEP)] ? $::env(SHIFT_STEP) : "report"}]
if {$step ni {arrivals paths report}} { fail "SHIFT_STEP is arrivals, paths or report, not $step" }
set eco_file [input_file SHIFT_ODB]
set eco_spef_file [input_file SHIFT_SPEF]
if {![info exists ::env(SHIFT_OUTPUT)] || $::env(SHIFT_OUTPUT) eq ""} { fail "SHIFT_OUTPUT must name the file to write" }
set output_file [file normalize $::env(SHIFT_OUTPUT)]
file mkdir [file dirname $output_file]

proc plain {name} { return [regsub -all {\\(.)} $name {\1}] }

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# PARASITICS

# Returns the total capacitance of every net section in fF, by the net's name without escapes. Every line must
# be understood, every section must end, its total must be the sum of its capacitances, and every routed net of
# the block must have a section, so a truncated or edited file never reads as a smaller design.
proc spef_caps {path block} {
    set channel [open $path]
    set number 0
    set state header
    set scale ""
    set names {}
    set caps {}
    set net ""
    while {[gets $channel line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        set parsed 1
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)\s*$} $line -> name total]} {
            if {$net ne ""} { fail "$path line $number: the section of [plain $net] has no *END" }
            if {[regexp {^\*\d+$} $name]} {
                if {![dict exists $names $name]} { fail "$path line $number: $name is not in the name map" }
                set name [dict get $names $name]
            }
            if {![string is double -strict $total]} { fail "$path line $number: the total capacitance $total is no number" }
            if {[dict exists $caps [plain $name]]} { fail "$path line $number: a second section for net [plain $name]" }
            set net $name
            set sum 0.0
            set state net
        } elseif {$state eq "header"} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> value unit]} {
                set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
            } elseif {$line eq "*NAME_MAP"} {
                set state map
            } elseif {$line eq "*PORTS"} {
                set state ports
            } elseif {![regexp {^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|R_UNIT|L_UNIT)\s} $line]} {
                set parsed 0
            }
        } elseif {$state eq "map"} {
            if {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
                dict set names $index $name
            } elseif {$line eq "*PORTS"} {
                set state ports
            } else {
                set parsed 0
            }
        } elseif {$state eq "ports"} {
            set parsed [regexp {^\S+\s+[IOB](\s.*)?$} $line]
        } elseif {$state in {net conn}} {
            if {$line eq "*CONN"} {
                set state conn
            } elseif {$line eq "*CAP"} {
                set state cap
            } else {
                set parsed [expr {$state eq "conn" && [regexp {^\*[IP]\s+\S+\s+[IOB](\s.*)?$} $line]}]
            }
        } elseif {$state eq "cap"} {
            if {[regexp {^\d+\s+\S+(\s+\S+)?\s+(\S+)\s*$} $line -> other value] && [string is double -strict $value]} {
                set sum [expr {$sum + $value}]
            } elseif {$line eq "*RES"} {
                set state res
            } else {
                set parsed 0
            }
        } elseif {$state eq "res"} {
            if {$line eq "*END"} {
                if {abs($sum - $total) > 1e-4 * $total + 1e-6} { fail "$path line $number: net [plain $net] totals $total, its capacitances $sum" }
                dict set caps [plain $net] $total
                set net ""
                set state after
            } else {
                set parsed [regexp {^\d+\s+\S+\s+\S+\s+\S+\s*$} $line]
            }
        } else {
            set parsed 0
        }
        if {!$parsed} { fail "$path line $number is not understood in the $state part: $line" }
    }
    close $channel
    if {$net ne ""} { fail "$path ends inside the section of net [plain $net]" }
    if {$scale eq ""} { fail "$path gives no *C_UNIT" }
    if {![dict size $caps]} { fail "$path holds no net section" }

    set held {}
    foreach db_net [$block getNets] { dict set held [plain [$db_net getName]] $db_net }
    if {[dict size $held] != [llength [$block getNets]]} { fail "two nets of [$block getName] share a name once escapes are removed" }
    dict for {name total} $caps {
        if {![dict exists $held $name]} { fail "$path has a section for net $name, which the database does not hold" }
    }
    set missing {}
    dict for {name db_net} $held {
        if {[$db_net getSigType] in {POWER GROUND} || [$db_net getWire] eq "NULL"} continue
        if {![dict exists $caps $name]} { lappend missing $name }
    }
    foreach name [lrange $missing 0 4] { puts "FLOW-ERROR: routed net $name has no section in $path" }
    if {[llength $missing]} { fail "[llength $missing] routed nets have no section in $path" }
    return [dict map {name total} $caps { expr {$total * $scale} }]
}

# CLOCK ARRIVALS

# Each design is measured in a session of its own, as the final floorplan check does: the functional
# constraints with propagated clocks, the check's own SPEF read back, and ::clock_arrival::measure at slow.
if {$step eq "arrivals"} {
    file delete $output_file
    read_db $eco_file
    read_views
    set ::clock_tree_built 1
    read_constraints func
    set block [ord::get_db_block]
    spef_caps $eco_spef_file $block
    if {[catch {read_spef $eco_spef_file} message]} { fail "$eco_spef_file does not read: $message" }

    lassign [::clock_arrival::measure clk_core] name pins means
    if {![dict size $pins]} { fail "clk_core reaches no register through a propagated clock" }
    set lines [list [list database $eco_file] [list parasitics $eco_spef_file] [list registers [dict size $pins]]]
    dict for {pin corners} $pins {
        if {![dict exists $corners slow]} { fail "[get_full_name $pin] has no slow arrival" }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "[get_full_name $pin] is on no net" }
        lappend lines [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [dict get $corners slow] [$net getName]]
    }
    write_lines $output_file $lines
    puts [format "clk_core at slow: %d registers, mean %.3f ns, written to %s" [dict size $pins] [expr {1e9 * [dict get $means slow]}] $output_file]
    exit
}

# PATHS OF THE TEST

# The worst paths between the test's registers and the released registers that they meet, with the ECO's
# constraints, and the clock reconvergence pessimism that the common clock path removes from each.
if {$step eq "paths"} {
    file delete $output_file
    read_db $eco_file
    read_views
    set ::clock_tree_built 1
    read_constraints func
    read_sdc [file join [file dirname [info script]] .. eco memtest.sdc]
    set block [ord::get_db_block]
    spef_caps $eco_spef_file $block
    if {[catch {read_spef $eco_spef_file} message]} { fail "$eco_spef_file does not read: $message" }
    set released [read_names [input_file SHIFT_RELEASED_CELLS]]

    set test_registers {}
    set read_data {}
    set bank_a {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm Q] eq "NULL"} continue
        set name [$inst getName]
        set clock_pin [sta::find_pin $name/CLK]
        if {$clock_pin eq "" || $clock_pin eq "NULL"} { fail "no timing pin $name/CLK" }
        if {![dict exists $released $name]} {
            lappend test_registers $clock_pin
        } elseif {[string match {u_reg_file.core_rdata*} $name]} {
            lappend read_data $clock_pin
        } elseif {[string match {u_banks.capture_a*} $name]} {
            lappend bank_a $clock_pin
        }
    }
    foreach list {test_registers read_data bank_a} { set $list [get_cells -of_objects [set $list]] }
    foreach {label list} [list "test registers" $test_registers "read data registers" $read_data "bank A read registers" $bank_a] {
        if {![llength $list]} { fail "no $label found" }
    }
    set groups [list \
        "test registers to the read data" [list -from $test_registers -to $read_data] \
        "bank A read registers to the read data" [list -from $bank_a -to $read_data] \
        "every register to the test registers" [list -to $test_registers] \
        "test registers to every register" [list -from $test_registers]]
    set lines [list "Paths of the memory test, [file normalize $eco_file], parasitics $eco_spef_file" \
        [format "  %-42s %-5s %-5s %9s %9s  %s" group check corner "slack ns" "CRPR ps" "worst path"]]
    foreach {label selection} $groups {
        foreach {check corner} {max slow min fast} {
            set path [lindex [find_timing_paths -scenes $corner -path_delay $check -sort_by_slack {*}$selection] 0]
            if {$path eq ""} { fail "no $check path at $corner for $label" }
            # A path's pins run from its end back through the launch clock, whose register clock pin is the
            # start. A later report frees the path.
            set slack [expr {1e9 * [$path slack]}]
            set start_pin ""
            foreach point [[$path path] pins] {
                set pin [sta::sta_to_db_pin $point]
                if {$pin ne "NULL" && [[$pin getMTerm] getName] eq "CLK" && [[[$pin getInst] getMaster] findMTerm Q] ne "NULL"} { set start_pin $pin }
            }
            if {$start_pin eq ""} { fail "the worst $check path at $corner for $label starts at no register" }
            set end_pin [sta::sta_to_db_pin [$path pin]]
            set start [[$start_pin getInst] getName]
            set end [[$end_pin getInst] getName]
            utl::redirectStringBegin
            report_checks -scenes $corner -path_delay $check -format full_clock_expanded -digits 4 \
                -from [sta::find_pin $start/[[$start_pin getMTerm] getName]] -to [sta::find_pin $end/[[$end_pin getMTerm] getName]]
            set text [utl::redirectStringEnd]
            if {![regexp -line {^\s*(-?[\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> crpr]} {
                set crpr 0.0
                if {[regexp -line {clock reconvergence pessimism} $text]} { fail "unreadable CRPR line for $label" }
            }
            lappend lines [format "  %-42s %-5s %-5s %+9.3f %9.1f  %s to %s" $label [expr {$check eq "max" ? "setup" : "hold"}] \
                $corner $slack [expr {1000 * abs($crpr)}] $start $end]
        }
    }
    write_lines $output_file $lines
    puts [join $lines \n]
    exit
}

set base_file [input_file SHIFT_BASE_ODB]
set base_spef_file [input_file SHIFT_BASE_SPEF]
set base_arrivals_file [input_file SHIFT_BASE_ARRIVALS]
set eco_arrivals_file [input_file SHIFT_ARRIVALS]
set released_cells_file [input_file SHIFT_RELEASED_CELLS]
set released_nets_file [input_file SHIFT_RELEASED_NETS]

set released_cells [read_names $released_cells_file]
set released_nets [read_names $released_nets_file]

# Returns {instance {arrival ns, clock net}} for the registers of one arrival table.
proc read_arrivals {path database spef} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne [list database $database] || [lindex $lines 1] ne [list parasitics $spef]} {
        fail "$path was not measured on $database with $spef"
    }
    set count [lindex [lindex $lines 2] 1]
    set registers {}
    foreach line [lrange $lines 3 end] {
        if {[catch {llength $line} words] || $words != 4 || ![string is double -strict [lindex $line 2]]} { fail "$path: line not understood: $line" }
        lassign $line inst pin arrival net
        if {[dict exists $registers $inst]} { fail "$path lists $inst twice" }
        dict set registers $inst [list [expr {1e9 * $arrival}] $net]
    }
    if {![string is integer -strict $count] || $count != [dict size $registers] || !$count} {
        fail "$path holds [dict size $registers] registers, its header says $count"
    }
    return $registers
}
set base_arrivals [read_arrivals $base_arrivals_file $base_file $base_spef_file]
set eco_arrivals [read_arrivals $eco_arrivals_file $eco_file $eco_spef_file]

# DATABASES

set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $base_file} message]} { fail "cannot read $base_file: $message" }
if {[$base_db getChip] eq "NULL" || [[$base_db getChip] getBlock] eq "NULL"} { fail "$base_file holds no block" }
set base_block [[$base_db getChip] getBlock]
if {[catch {read_db $eco_file} message]} { fail "cannot read $eco_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$eco_file holds no block" }
set micron [expr {double([$block getDbUnitsPerMicron])}]
if {[$base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} { fail "the two databases differ in units" }

# The lists must name the base database's own nets and cells.
foreach net [$base_block getNets] {
    if {![dict exists $released_nets [$net getName]]} { fail "base net [$net getName] is not in $released_nets_file" }
}
if {[dict size $released_nets] != [llength [$base_block getNets]]} { fail "$released_nets_file names nets that the base does not hold" }
foreach inst [$base_block getInsts] {
    if {![dict exists $released_cells [$inst getName]]} { fail "base cell [$inst getName] is not in $released_cells_file" }
}
if {[dict size $released_cells] != [llength [$base_block getInsts]]} { fail "$released_cells_file names cells that the base does not hold" }

# ARRIVAL SHIFT

proc spread {values} {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list [llength $sorted] $low $high [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [expr {$high - $low}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted $middle - 1] + [lindex $sorted $middle]) / 2.0}]
}

set base_times {}
dict for {inst record} $base_arrivals {
    if {![dict exists $released_cells $inst]} { fail "release 1.0 register $inst is not in $released_cells_file" }
    lappend base_times [lindex $record 0]
}
set released_times {}
set new_times {}
set shifts {}
set gone [dict size $base_arrivals]
dict for {inst record} $eco_arrivals {
    set time [lindex $record 0]
    if {![dict exists $released_cells $inst]} {
        lappend new_times $time
        continue
    }
    lappend released_times $time
    if {![dict exists $base_arrivals $inst]} { fail "released register $inst is clocked by clk_core in the ECO only" }
    dict set shifts $inst [expr {$time - [lindex [dict get $base_arrivals $inst] 0]}]
    incr gone -1
}
if {![dict size $shifts]} { fail "no released register is clocked by clk_core in both designs" }
if {![llength $new_times]} { fail "the ECO adds no clk_core register" }
set shift_values [dict values $shifts]
lassign [spread $base_times] base_count base_low base_high base_mean base_spread
lassign [spread $released_times] released_count released_low released_high released_mean released_spread
lassign [spread $new_times] new_count new_low new_high
lassign [spread [concat $released_times $new_times]] all_count all_low all_high all_mean all_spread

# CAPACITANCE

set base_caps [spef_caps $base_spef_file $base_block]
set eco_caps [spef_caps $eco_spef_file $block]

set clock_before 0.0
set clock_after 0.0
set clock_rises {}
set signal_rises {}
set relative {}
set zero_before 0
foreach net [$base_block getNets] {
    set name [plain [$net getName]]
    if {![dict exists $base_caps $name] || ![dict exists $eco_caps $name]} continue
    set eco_net [$block findNet [$net getName]]
    if {$eco_net eq "NULL"} { fail "net [plain [$net getName]] is extracted in the ECO under another name" }
    set before [dict get $base_caps $name]
    set after [dict get $eco_caps $name]
    if {[$eco_net getSigType] eq "CLOCK"} {
        set clock_before [expr {$clock_before + $before}]
        set clock_after [expr {$clock_after + $after}]
        lappend clock_rises [list [$net getName] $before $after [expr {$after - $before}]]
    } else {
        lappend signal_rises [list [$net getName] $before $after [expr {$after - $before}]]
        if {$before > 0} { lappend relative [expr {($after - $before) / $before}] } else { incr zero_before }
    }
}
if {![llength $clock_rises]} { fail "no released clock net is extracted in both designs" }
if {![llength $relative]} { fail "no released signal net with capacitance is extracted in both designs" }
set clock_rises [lsort -real -decreasing -index 3 $clock_rises]
set signal_rises [lsort -real -decreasing -index 3 $signal_rises]
set relative [lsort -real $relative]
proc percentile {sorted percent} { return [lindex $sorted [expr {int(ceil($percent / 100.0 * [llength $sorted])) - 1}]] }

# The register's Q net in each design.
proc q_net {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match {u_labeler.records_done$*} [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { fail "[llength $found] cells of [$block getName] are the register u_labeler.records_done" }
    set iterm [[lindex $found 0] findITerm Q]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "u_labeler.records_done drives no Q net" }
    return [[$iterm getNet] getName]
}
set watch_net [q_net $block]
if {[q_net $base_block] ne $watch_net} { fail "the Q net of u_labeler.records_done is [q_net $base_block] in release 1.0 and $watch_net in the ECO" }
foreach caps [list $base_caps $eco_caps] {
    if {![dict exists $caps [plain $watch_net]]} { fail "net [plain $watch_net] is not extracted in both designs" }
}

# WIRES

# Returns the centre lines of a net's wire as {layer x1 y1 x2 y2} and its vias by name and place. A segment runs
# from the point before it to its own end point, so the router's end extensions are left out. The router's
# patches are left out too, as they are no runs.
proc wire_shapes {net} {
    set segments {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {{} {}} }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            set next_x [$point getX]
            set next_y [$point getY]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend vias [list [$via getName] $next_x $next_y]
            } elseif {$next_x != $x || $next_y != $y} {
                lappend segments [list [[$path_shape cget -layer] getName] [expr {min($x, $next_x)}] [expr {min($y, $next_y)}] \
                    [expr {max($x, $next_x)}] [expr {max($y, $next_y)}]]
            }
            set x $next_x
            set y $next_y
        }
    }
    return [list [lsort $segments] [lsort $vias]]
}

set base_wires {}
foreach net [$base_block getNets] { dict set base_wires [$net getName] [wire_shapes $net] }
set eco_wires {}
foreach net [$block getNets] { dict set eco_wires [$net getName] [wire_shapes $net] }

proc wire_length {segments} {
    set length 0
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        incr length [expr {$x2 - $x1 + $y2 - $y1}]
    }
    return $length
}

# A released net is rerouted when its centre lines or vias differ from release 1.0.
set kind_of {}
dict for {name shapes} $eco_wires {
    if {![dict exists $released_nets $name]} {
        dict set kind_of $name new
    } elseif {$shapes ne [dict get $base_wires $name]} {
        dict set kind_of $name rerouted
    }
}
set new_count_nets [llength [lsearch -all [dict values $kind_of] new]]
set rerouted_count [llength [lsearch -all [dict values $kind_of] rerouted]]
if {!$new_count_nets} { fail "the ECO database holds no new net" }

# NEIGHBOURS

set pitch {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set pitch [$layer getName] [$layer getPitch] }
}

# Segments of the new and rerouted nets by layer, direction and track band of one pitch.
proc run_of {segment} {
    lassign $segment layer x1 y1 x2 y2
    if {$y1 == $y2} { return [list $layer h $y1 $x1 $x2] }
    if {$x1 == $x2} { return [list $layer v $x1 $y1 $y2] }
    fail "segment $segment is neither horizontal nor vertical"
}
set bands {}
dict for {name kind} $kind_of {
    set base_segments {}
    if {$kind eq "rerouted"} { foreach segment [lindex [dict get $base_wires $name] 0] { dict set base_segments $segment 1 } }
    foreach segment [lindex [dict get $eco_wires $name] 0] {
        lassign [run_of $segment] layer direction track low high
        set fresh [expr {![dict exists $base_segments $segment]}]
        dict lappend bands [list $layer $direction [expr {$track / [dict get $pitch $layer]}]] [list $name $track $low $high $fresh]
    }
}

# Returns {neighbour {parallel length, of it runs that release 1.0 did not have, layers}} for one net. A run is
# new where either segment is missing from release 1.0's wire.
proc neighbours {name} {
    set segments [lindex [dict get $::eco_wires $name] 0]
    if {![llength $segments]} { fail "net [plain $name] has no routed segment in the ECO" }
    set base_segments {}
    foreach segment [lindex [dict get $::base_wires $name] 0] { dict set base_segments $segment 1 }
    set found {}
    foreach segment $segments {
        set target_fresh [expr {![dict exists $base_segments $segment]}]
        lassign [run_of $segment] layer direction track low high
        set layer_pitch [dict get $::pitch $layer]
        set band [expr {$track / $layer_pitch}]
        for {set offset -2} {$offset <= 2} {incr offset} {
            set key [list $layer $direction [expr {$band + $offset}]]
            if {![dict exists $::bands $key]} continue
            foreach run [dict get $::bands $key] {
                lassign $run other other_track other_low other_high fresh
                if {$other eq $name || $other_track == $track || abs($other_track - $track) > 1.5 * $layer_pitch} continue
                set overlap [expr {min($high, $other_high) - max($low, $other_low)}]
                if {$overlap <= 0} continue
                if {![dict exists $found $other]} { dict set found $other [list 0 0 {}] }
                lassign [dict get $found $other] length fresh_length layers
                dict set found $other [list [expr {$length + $overlap}] [expr {$fresh_length + ($fresh || $target_fresh ? $overlap : 0)}] \
                    [lsort -unique [concat $layers $layer]]]
            }
        }
    }
    return $found
}

set targets {}
foreach record [lrange $clock_rises 0 9] { lappend targets [list [lindex $record 0] clock] }
foreach record [lrange $signal_rises 0 9] { lappend targets [list [lindex $record 0] signal] }
lappend targets [list $watch_net "records_done Q"]
set neighbour_sets {}
set neighbour_total 0
foreach target $targets {
    set found [neighbours [lindex $target 0]]
    dict set neighbour_sets [lindex $target 0] $found
    incr neighbour_total [dict size $found]
}
if {!$neighbour_total} { fail "no new or rerouted net runs beside any of the [llength $targets] nets" }

# REPORT

proc ns {value} { return [format %.3f $value] }
proc ps {value} { return [format %+.1f [expr {1000.0 * $value}]] }
proc ff {value} { return [format %.2f $value] }
proc um {length} { return [format %.1f [expr {$length / $::micron}]] }

set lines [list "Clock arrival shift and coupling of the memory test ECO against release 1.0 ([$block getName], scripts/eco_shift.tcl)" \
    "  release 1.0  $base_file" \
    "               $base_spef_file ([dict size $base_caps] nets)" \
    "  ECO          $eco_file" \
    "               $eco_spef_file ([dict size $eco_caps] nets)" \
    "  released     $released_cells_file ([dict size $released_cells] cells)" \
    "               $released_nets_file ([dict size $released_nets] nets)" \
    "  arrivals     clk_core at slow from ::clock_arrival::measure, midway between early and late, functional" \
    "               constraints with propagated clocks and the final floorplan check's SPEF read back"]

set row "  %-24s %9s %9s %9s %9s %9s"
lappend lines "" "CLOCK ARRIVALS AT SLOW (ns)" [format $row registers count earliest latest mean spread] \
    [format $row "release 1.0" $base_count [ns $base_low] [ns $base_high] [ns $base_mean] [ns $base_spread]] \
    [format $row "ECO, released" $released_count [ns $released_low] [ns $released_high] [ns $released_mean] [ns $released_spread]] \
    [format $row "ECO, new" $new_count [ns $new_low] [ns $new_high] "" ""] \
    [format $row "  against released mean" "" [ps [expr {$new_low - $released_mean}]] [ps [expr {$new_high - $released_mean}]] "ps" ""] \
    [format $row "ECO, every register" $all_count [ns $all_low] [ns $all_high] [ns $all_mean] [ns $all_spread]] \
    "" [format "  Skew over every register: [format %.0f [expr {1000 * $base_spread}]] ps in release 1.0 ($base_count registers),\
        [format %.0f [expr {1000 * $all_spread}]] ps in the ECO ($all_count registers)."]

set sorted_shifts [lsort -real $shift_values]
lappend lines "" "SHIFT OF THE RELEASED REGISTERS (ECO minus release 1.0, ps)" \
    [format "  %-10s %9s %9s %9s %9s" registers minimum median maximum mean] \
    [format "  %-10d %9s %9s %9s %9s" [dict size $shifts] [ps [lindex $sorted_shifts 0]] [ps [median $shift_values]] \
        [ps [lindex $sorted_shifts end]] [ps [expr {[tcl::mathop::+ {*}$shift_values] / [llength $shift_values]}]]]
if {$gone} { lappend lines "  $gone registers of release 1.0 are not clocked by clk_core in the ECO and are left out." }

set ranked [lsort -real -decreasing -index 1 [lmap {inst shift} $shifts { list $inst [expr {abs($shift)}] $shift }]]
set row "  %-52s %8s %8s %8s  %s"
lappend lines "" "LARGEST SHIFTS (by magnitude)" [format $row register "1.0 ns" "ECO ns" "shift ps" "clock net in the ECO"]
foreach entry [lrange $ranked 0 9] {
    lassign $entry inst magnitude shift
    lassign [dict get $base_arrivals $inst] before base_net
    lassign [dict get $eco_arrivals $inst] after net
    set note [expr {$net eq $base_net ? "" : " (release 1.0: [plain $base_net])"}]
    lappend lines [format $row [plain $inst] [ns $before] [ns $after] [ps $shift] "[plain $net]$note"]
}

set row "  %-52s %9s %9s %9s %8s"
lassign [lindex $clock_rises 0] worst worst_before worst_after worst_rise
set watch_before [dict get $base_caps [plain $watch_net]]
set watch_after [dict get $eco_caps [plain $watch_net]]
lappend lines "" "CAPACITANCE OF RELEASED NETS (total of each SPEF section, fF)" \
    "  Released nets extracted in both designs: [llength $clock_rises] clock nets (type CLOCK in the ECO database)" \
    "  and [llength $signal_rises] signal nets (every other type)." \
    [format $row "" before after change relative] \
    [format $row "clock nets, total" [ff $clock_before] [ff $clock_after] [format %+.2f [expr {$clock_after - $clock_before}]] \
        [format %+.1f%% [expr {100 * ($clock_after - $clock_before) / $clock_before}]]] \
    [format $row "worst clock net: [plain $worst]" [ff $worst_before] [ff $worst_after] [format %+.2f $worst_rise] \
        [format %+.1f%% [expr {100 * $worst_rise / $worst_before}]]] \
    [format $row "records_done Q net: [plain $watch_net]" [ff $watch_before] [ff $watch_after] \
        [format %+.2f [expr {$watch_after - $watch_before}]] [format %+.1f%% [expr {100 * ($watch_after / $watch_before - 1)}]]] \
    "" "  Relative change of the signal nets, nearest rank over [llength $relative] nets:" \
    [format "  %-10s %9s %9s %9s" "" 50th 90th 99th] \
    [format "  %-10s %9s %9s %9s" percentile {*}[lmap percent {50 90 99} { format %+.1f%% [expr {100 * [percentile $relative $percent]}] }]]
if {$zero_before} { lappend lines "  $zero_before nets without capacitance in release 1.0 are left out of the percentiles." }

proc rise_rows {title records} {
    set row "  %-52s %9s %9s %9s %8s"
    set rows [list "" $title [format $row net before after rise relative]]
    foreach record [lrange $records 0 9] {
        lassign $record name before after rise
        lappend rows [format $row [plain $name] [ff $before] [ff $after] [format %+.2f $rise] \
            [expr {$before > 0 ? [format %+.1f%% [expr {100 * $rise / $before}]] : "-"}]]
    }
    return $rows
}
# Released clock nets that gained a pin of a new cell: the branch taps on the gate feeds and the BIST clock gates on
# the SRAM clock nets. The table ends with the verdict on DR-30 of the design review, each net's wire and
# capacitance within 10% of release 1.0's, which the review row carries; the report does not stop on it.
set row "  %-32s %6s %9s %9s %8s %9s %9s %8s"
set joined_rows {}
set joined_misses {}
foreach net [$base_block getNets] {
    set eco_net [$block findNet [$net getName]]
    if {$eco_net eq "NULL" || [$eco_net getSigType] ne "CLOCK"} continue
    set added 0
    foreach iterm [$eco_net getITerms] { if {![dict exists $released_cells [[$iterm getInst] getName]]} { incr added } }
    if {!$added} continue
    set name [plain [$net getName]]
    set before_length [wire_length [lindex [dict get $base_wires [$net getName]] 0]]
    set after_length [wire_length [lindex [dict get $eco_wires [$net getName]] 0]]
    set before [dict get $base_caps $name]
    set after [dict get $eco_caps $name]
    set wire_change [expr {100.0 * ($after_length - $before_length) / $before_length}]
    set cap_change [expr {100.0 * ($after - $before) / $before}]
    lappend joined_rows [format $row $name $added [um $before_length] [um $after_length] [format %+.1f%% $wire_change] \
        [ff $before] [ff $after] [format %+.1f%% $cap_change]]
    if {abs($wire_change) > 10.0 || abs($cap_change) > 10.0} {
        lappend joined_misses [format "%s (wire %+.1f%%, capacitance %+.1f%%)" $name $wire_change $cap_change]
    }
}
if {![llength $joined_rows]} { fail "no released clock net gained a pin of a new cell" }
lappend lines "" "RELEASED CLOCK NETS THAT THE ECO JOINS (wire in um, capacitance in fF)" \
    [format $row net "new" "wire 1.0" "wire ECO" change "cap 1.0" "cap ECO" change] {*}$joined_rows
if {[llength $joined_misses]} {
    lappend lines "  [llength $joined_misses] of [llength $joined_rows] outside 10% of release 1.0's wire or capacitance: [join $joined_misses {, }]"
} else {
    lappend lines "  every one of the [llength $joined_rows] within 10% of release 1.0's wire and capacitance"
}

lappend lines {*}[rise_rows "CLOCK NETS WITH THE LARGEST RISE (fF)" $clock_rises]
lappend lines {*}[rise_rows "SIGNAL NETS WITH THE LARGEST RISE (fF)" $signal_rises]

lappend lines "" "NEIGHBOURS ON ADJACENT TRACKS" \
    "  New nets ($new_count_nets, names not in the released list) and rerouted released nets ($rerouted_count, centre lines or" \
    "  vias unlike release 1.0) with a segment on the same layer and in the same direction, centres at most 1.5" \
    "  pitches apart ([join [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5} { format "%s %.2f" $layer [expr {[dict get $pitch $layer] / $micron}] }] ", "] um)," \
    "  with overlapping spans. Parallel length in um, and the part of it in runs that release 1.0 did not have" \
    "  (either segment new). The ten longest are listed for each net."
set row "    %-48s %-9s %-22s %9s %9s"
foreach target $targets {
    lassign $target name role
    set before_length [wire_length [lindex [dict get $base_wires $name] 0]]
    set after_length [wire_length [lindex [dict get $eco_wires $name] 0]]
    set state [expr {[dict exists $kind_of $name] ? "rerouted" : "wire unchanged"}]
    lappend lines "" "  [plain $name] ($role, [format %+.2f [expr {[dict get $eco_caps [plain $name]] - [dict get $base_caps [plain $name]]}]] fF,\
$state, [um $before_length] to [um $after_length] um of wire)"
    set found [dict get $neighbour_sets $name]
    if {![dict size $found]} {
        lappend lines "    no new or rerouted net on an adjacent track"
        continue
    }
    lappend lines [format $row neighbour kind layers parallel "new runs"]
    set ordered [lsort -real -decreasing -index 1 [lmap {other record} $found { list $other [lindex $record 0] }]]
    foreach entry [lrange $ordered 0 9] {
        set other [lindex $entry 0]
        lassign [dict get $found $other] length fresh_length layers
        lappend lines [format $row [plain $other] [dict get $kind_of $other] [join $layers ,] [um $length] [um $fresh_length]]
    }
    set rest_length 0
    set rest_fresh 0
    foreach entry [lrange $ordered 10 end] {
        lassign [dict get $found [lindex $entry 0]] length fresh_length
        incr rest_length $length
        incr rest_fresh $fresh_length
    }
    if {[llength $ordered] > 10} { lappend lines [format $row "[expr {[llength $ordered] - 10}] more nets" "" "" [um $rest_length] [um $rest_fresh]] }
    set total_length [tcl::mathop::+ {*}[lmap {other record} $found { lindex $record 0 }]]
    set total_fresh [tcl::mathop::+ {*}[lmap {other record} $found { lindex $record 1 }]]
    lappend lines [format $row "every neighbour ([llength $ordered] nets)" "" "" [um $total_length] [um $total_fresh]]
}

write_lines $output_file $lines
puts [join $lines \n]
