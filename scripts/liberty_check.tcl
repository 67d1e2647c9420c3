source [file join [file dirname [info script]] .. flow common.tcl]

# OPTIONS

set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} { fail "CHECK_CORNER must be slow or fast, not '$corner'" }
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project_root/build/views"}]]
set layout [file normalize [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build_dir/final.odb"}]]
set model_file [expr {[info exists ::env(CHECK_MODEL)] && $::env(CHECK_MODEL) ne "" ? $::env(CHECK_MODEL) : "$views_dir/lenoir_boa_$corner.lib"}]
set spef_file $views_dir/lenoir_boa_$corner.spef
set sdc_file $views_dir/lenoir_boa_func.sdc
foreach file [list $model_file $spef_file $sdc_file $layout] {
    if {![file readable $file]} { fail "cannot read $file" }
}
puts "Liberty check: model $model_file at the $corner corner"

# The setup, hold and insertion arcs are scalars that the timer computes as the session does, so they agree to the
# model's five digits. An output arc is read by linear interpolation between two of its load points (1, 23.4 and
# 39 fF), and a driver's delay bends by less than 1 ps over such a span. 3 ps covers both and still catches a
# model of the wrong corner, parasitics, load or constraints, which moves arcs by tens of ps or more.
set tolerance 0.003

# LIBERTY READER

# Groups become {kind arguments attributes children}. Only the plain syntax that write_timing_model uses is read,
# and anything else stops the check.
proc liberty_tokens {text} {
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text
    set tokens {}
    set at 0
    set length [string length $text]
    while {$at < $length} {
        if {[string index $text $at] eq "\n"} {
            lappend tokens [list mark \n]
            incr at
        } elseif {[regexp -start $at {\A[ \t\r]+} $text space]} {
            incr at [string length $space]
        } elseif {[regexp -start $at {\A"([^"]*)"} $text whole inner]} {
            lappend tokens [list string $inner]
            incr at [string length $whole]
        } elseif {[regexp -start $at {\A[(){}:;,]} $text mark]} {
            lappend tokens [list mark $mark]
            incr at
        } elseif {[regexp -start $at {\A[^\s(){}:;,"]+} $text word]} {
            lappend tokens [list word $word]
            incr at [string length $word]
        } else {
            fail "unreadable Liberty text at: [string range $text $at [expr {$at + 40}]]"
        }
    }
    return $tokens
}

proc liberty_group {tokensName positionName} {
    upvar 1 $tokensName tokens $positionName position
    set attributes {}
    set children {}
    while {1} {
        while {[lindex $tokens $position 1] eq "\n"} { incr position }
        lassign [lindex $tokens $position] type value
        if {$type eq "mark" && $value eq "\}"} { incr position; return [list $attributes $children] }
        if {$type ne "word"} { fail "unexpected '$value' in the Liberty model, token $position" }
        set name $value
        incr position
        lassign [lindex $tokens $position] type value
        if {$type eq "mark" && $value eq ":"} {
            incr position
            set words {}
            while {$position < [llength $tokens] && [lindex $tokens $position 0] ne "mark"} {
                lappend words [lindex $tokens $position 1]
                incr position
            }
            if {[lindex $tokens $position 1] in {";" "\n"}} { incr position }
            dict set attributes $name [join $words " "]
        } elseif {$type eq "mark" && $value eq "("} {
            incr position
            set arguments {}
            while {[lindex $tokens $position 1] ne ")"} {
                if {$position >= [llength $tokens]} { fail "unclosed '(' after $name in the Liberty model" }
                if {[lindex $tokens $position 1] ni {, \n}} { lappend arguments [lindex $tokens $position 1] }
                incr position
            }
            incr position
            while {[lindex $tokens $position 1] eq "\n"} { incr position }
            if {[lindex $tokens $position 1] eq "\{"} {
                incr position
                lassign [liberty_group tokens position] group_attributes group_children
                lappend children [list $name $arguments $group_attributes $group_children]
            } else {
                if {[lindex $tokens $position 1] eq ";"} { incr position }
                lappend children [list $name $arguments {} {}]
            }
        } else {
            fail "unexpected '$value' after $name in the Liberty model"
        }
    }
}

proc read_model {path} {
    set channel [open $path]
    set tokens [liberty_tokens [read $channel]]
    close $channel
    if {[lindex $tokens 0 1] ne "library" || [lindex $tokens end 1] ni [list "\}" \n]} { fail "$path is no Liberty library" }
    set position 0
    lappend tokens [list mark "\}"]
    set top [liberty_group tokens position]
    set library [lindex [lindex $top 1] 0]
    if {[lindex $library 0] ne "library"} { fail "$path holds no library group" }
    set cells [lsearch -all -inline -index 0 [lindex $library 3] cell]
    if {[llength $cells] != 1} { fail "$path holds [llength $cells] cells, not one" }
    return [lindex $cells 0]
}

proc children {group kind} { return [lsearch -all -inline -index 0 [lindex $group 3] $kind] }
proc attribute {group name} { return [expr {[dict exists [lindex $group 2] $name] ? [dict get [lindex $group 2] $name] : ""}] }
proc numbers {text} { return [lmap word [split $text ", "] { if {$word eq ""} continue; set word }] }

# A table by its load index, or a scalar with an empty index.
proc table {group} {
    set index {}
    foreach child [children $group index_1] { set index [numbers [lindex $child 1 0]] }
    set values [numbers [lindex [lindex [children $group values] 0] 1 0]]
    if {![llength $values] || ([llength $index] && [llength $index] != [llength $values])} {
        fail "model table [lindex $group 0] has [llength $values] values for [llength $index] index points"
    }
    return [list $index $values]
}

proc interpolate {table load} {
    lassign $table index values
    if {![llength $index]} { return [lindex $values 0] }
    if {$load < [lindex $index 0] || $load > [lindex $index end]} { fail "load $load pF lies outside the model's index" }
    for {set point 1} {$load > [lindex $index $point]} {incr point} {}
    set low [lindex $index $point-1]
    set high [lindex $index $point]
    set fraction [expr {($load - $low) / ($high - $low)}]
    return [expr {[lindex $values $point-1] + $fraction * ([lindex $values $point] - [lindex $values $point-1])}]
}

# MODEL ARCS

set cell [read_model $model_file]
set model_pins {}
foreach pin [concat [children $cell pin] {*}[lmap bus [children $cell bus] { children $bus pin }]] {
    dict set model_pins [lindex $pin 1 0] $pin
}

# {port related kind edge} -> value in ns, where kind is setup, hold, output or insertion_min/max.
set arcs {}
set pin_capacitance {}
dict for {name pin} $model_pins {
    set capacitance [attribute $pin capacitance]
    if {![string is double -strict $capacitance]} { fail "pin $name of the model has no capacitance" }
    dict set pin_capacitance $name $capacitance
    foreach timing [children $pin timing] {
        set type [attribute $timing timing_type]
        set related [attribute $timing related_pin]
        switch $type {
            setup_rising - hold_rising {
                foreach {group edge} {rise_constraint rise fall_constraint fall} {
                    foreach table [children $timing $group] {
                        dict set arcs [list $name $related [lindex [split $type _] 0] $edge] [table $table]
                    }
                }
            }
            rising_edge {
                foreach {group edge} {cell_rise rise cell_fall fall} {
                    foreach table [children $timing $group] { dict set arcs [list $name $related output $edge] [table $table] }
                }
            }
            min_clock_tree_path - max_clock_tree_path {
                set kind [expr {$type eq "min_clock_tree_path" ? "insertion_min" : "insertion_max"}]
                foreach {group edge} {cell_rise rise cell_fall fall} {
                    foreach table [children $timing $group] { dict set arcs [list $name $name $kind $edge] [table $table] }
                }
            }
            default { fail "pin $name has a timing arc of type '$type' that the check does not know" }
        }
    }
}
if {![dict size $arcs]} { fail "$model_file holds no timing arc" }

# TIMING SESSION

# One corner in the session, with the view's own SPEF and SDC, as sign-off times it.
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
}
read_db $layout
read_spef $spef_file
set ::clock_tree_built 1

# The model is made with the inputs undriven, so that the integrator's own drivers can be put in front of it, and
# write_timing_model leaves the SDC's derates out of every arc, so that the integrator's derates apply to the block
# as to any cell. The session does likewise.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
unset_timing_derate

# A net's reduced model may be kept from a search the SDC started, so the parasitics are read once more.
read_spef $spef_file

# The output loads as the SDC sets them, port by port.
set loads {}
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} { dict set loads $port $load }
}
close $channel
set port_kinds {}
foreach port [get_ports *] {
    dict set port_kinds [get_full_name $port] [get_property $port direction]
}

# SESSION ARCS

# The same quantities the model holds, from the session's worst path ends. Setup is the data delay from the
# port plus the endpoint's setup time less the capture clock's latency, and hold is the capture latency plus the
# hold time less the data delay. Clock uncertainty and the pessimism removal stay out, as in the model, because
# they belong to the integrator's clocks.
proc seconds_to_ns {value} { return [expr {$value * 1e9}] }

# A maximum delay from a reset port can also end at a pin that case analysis leaves driving nothing (the
# unselected input of a reset bypass). No clock captures it there, so the model has no arc for it.
set session {}
set failures {}
set dead_ends {}
proc merge {key value side} {
    if {![dict exists $::session $key]} { dict set ::session $key $value; return }
    dict set ::session $key [expr {$side eq "max" ? max($value, [dict get $::session $key]) : min($value, [dict get $::session $key])}]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach {name direction} $port_kinds {
    if {$direction ne "input" || $name in $clock_ports} continue
    foreach edge {rise fall} {
        foreach {side kind} {max setup min hold} {
            foreach end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side -group_path_count 100000 \
                             -endpoint_path_count 1] {
                set end_pin [[$end path] pin]
                if {[$end is_path_delay] && [$end target_clk] eq "NULL" && ![$end_pin is_top_level_port]} {
                    dict set dead_ends "$name to [get_full_name $end_pin]" 1
                    continue
                }
                if {![$end is_check] && ![$end is_path_delay] || [$end target_clk] eq "NULL"} {
                    lappend failures "$name: the session times a path to [get_full_name $end_pin], which ends at no register"
                    continue
                }
                set path [$end path]
                set start [$path start_path]
                set delay [expr {[$end data_arrival_time] - [$start arrival]}]
                set latency [$end target_clk_delay]
                set check [$end margin]
                set value [expr {$kind eq "setup" ? $delay - $latency + $check : $latency - $delay + $check}]
                merge [list $name [get_name [$end target_clk]] $kind $edge] [seconds_to_ns $value] max
            }
        }
    }
}

# Clock to output is the latest arrival at the port after the launching edge, with the SDC's load on it. The model
# keeps it where the SDC cuts the path (the scan outputs), and so does this.
sta::worst_slack_cmd max
proc arrivals {pin side by} {
    set found {}
    set vertex [lindex [$pin vertices] end]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ ([v^])(?:min|max) (\S+) ([v^]) } [$path tag] -> mark clock clock_mark]} continue
            set clock_edge [expr {$clock_mark eq "^" ? "rise" : "fall"}]
            set key [list $clock [expr {$by eq "clock" ? $clock_edge : $mark eq "^" ? "rise" : "fall"}]]
            if {$by ne "clock" && $clock_edge ne "rise"} continue
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
            if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
                dict set found $key $time
            }
        }
        $paths finish
    }
    return $found
}

foreach {name direction} $port_kinds {
    if {$direction ne "output"} continue
    dict for {key time} [arrivals [sta::find_pin $name] max output] {
        lassign $key clock edge
        merge [list $name $clock output $edge] [seconds_to_ns $time] max
    }
}

# Insertion is the earliest and the latest arrival of each clock edge over every register and macro clock pin.
foreach pin [all_registers -clock_pins] {
    foreach side {min max} {
        dict for {key time} [arrivals $pin $side clock] {
            lassign $key clock edge
            set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            merge [list $port $port insertion_$side $edge] [seconds_to_ns $time] $side
        }
    }
}

# COMPARISON

proc label {key} {
    lassign $key port related kind edge
    return "$port [string map {_ " "} $kind] $edge[expr {$kind in {setup hold} ? " against $related" : ""}]"
}

set lines {}
set worst 0.0
set worst_arc "none"
dict for {key table} $arcs {
    lassign $key port related kind edge
    if {![dict exists $session $key]} {
        lappend failures "[label $key]: in the model, but the timing session has no such path"
        continue
    }
    # A timer loads an output arc with the pin's own capacitance on top of the external load.
    set load 0.0
    if {$kind eq "output"} {
        if {![dict exists $loads $port]} {
            lappend failures "[label $key]: the SDC sets no load on $port"
            continue
        }
        set load [expr {[dict get $loads $port] + [dict get $pin_capacitance $port]}]
    }
    set model_value [interpolate $table $load]
    set timed [dict get $session $key]
    set difference [expr {$model_value - $timed}]
    lappend lines [format "%-44s %9.4f %9.4f %+9.4f" [label $key] $model_value $timed $difference]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc [label $key]
    }
    if {abs($difference) > $tolerance} {
        lappend failures [format "%s: model %.4f ns, session %.4f ns, off by %+.4f ns" [label $key] $model_value $timed $difference]
    }
}
dict for {key value} $session {
    if {![dict exists $arcs $key]} { lappend failures "[label $key]: timed in the session at [format %.4f $value] ns, but the model has no such arc" }
}

# Every port needs an arc, except one that the functional constraints time nowhere (held by case analysis, cut on
# every path, or connected to nothing), which can have none.
proc untimed_reason {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} { return "connected to nothing" }
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} { return "held by case analysis" }
    return "cut by the SDC"
}

set untimed {}
foreach {name direction} $port_kinds {
    if {$direction ni {input output}} continue
    set modelled [llength [lsearch -all -exact -index 0 [dict keys $arcs] $name]]
    set timed [llength [lsearch -all -exact -index 0 [dict keys $session] $name]]
    if {$modelled} continue
    if {$timed} {
        lappend failures "port $name has no arc in the model, but the session times it"
    } else {
        dict lappend untimed [untimed_reason $name] $name
    }
}
dict for {name pin} $model_pins {
    if {![dict exists $port_kinds $name]} { lappend failures "model pin $name is no port of the design" }
}

# REPORT

file mkdir $project_root/build/liberty_check
set report $project_root/build/liberty_check/[file rootname [file tail $model_file]]_at_$corner.txt
set channel [open $report w]
puts $channel "Liberty check by scripts/liberty_check.tcl: $model_file against the $corner corner"
puts $channel [format "%-44s %9s %9s %9s" arc model session "diff (ns)"]
puts $channel [join $lines \n]
close $channel

set counts {}
foreach key [dict keys $arcs] { dict incr counts [lindex $key 2] }
puts "Compared [llength $lines] of [dict size $arcs] model arcs ([join [lmap {kind count} $counts { list $count $kind }] {, }]), table in $report"
dict for {reason names} $untimed { puts "Ports without an arc, untimed in functional mode, $reason: [join $names { }]" }
puts "Maximum delays that end where no clock captures: [expr {[dict size $dead_ends] ? [join [dict keys $dead_ends] {, }] : "none"}]"
puts [format "Largest difference: %+.4f ns at %s (tolerance %.4f ns)" $worst $worst_arc $tolerance]
foreach failure [lrange $failures 0 39] { puts "LIBERTY-ERROR: $failure" }
if {[llength $failures] > 40} { puts "LIBERTY-ERROR: [expr {[llength $failures] - 40}] more" }
if {[llength $failures]} {
    puts "Liberty check FAIL: [llength $failures] problems with [file tail $model_file] at the $corner corner"
    exit 1
}
puts "Liberty check PASS: [file tail $model_file] at the $corner corner"
