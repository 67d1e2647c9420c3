source [file join [file dirname [info script]] routed_session.tcl]

set script [file normalize [info script]]
set output_dir [file normalize [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project_root/build/reports"}]]
set session_dir $output_dir/sessions
set clone_list [expr {[info exists ::env(REPORT_CLONES)] ? $::env(REPORT_CLONES) : "$build_dir/reports/clones.tsv"}]
set stages {1 2 3 4 5 6 7 8 9 10}
set lanes {0 1 2 3}


# CLONE LIST

# The cloning stage writes one line for every register it copied, kept or undone, with its placed slack.
proc read_clones {file} {
    if {![file exists $file]} { fail "no clone list at $file" }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set header {register copy fanout before_ns with_clone_ns decision final_ns}
    if {[lindex $lines 0] ne [join $header \t]} { fail "$file: the header must be the tab-separated fields $header" }
    set clones {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        lassign $fields register copy fanout before with_clone decision final
        set readable [expr {[llength $fields] == 7 && $register ne "" && [string is integer -strict $fanout]
            && [string is double -strict $before] && [string is double -strict $with_clone] && [string is double -strict $final]
            && $decision in {kept undone} && $copy eq [expr {$decision eq "kept" ? "${register}_clone" : "-"}]}]
        if {!$readable} { fail "$file line $number is malformed: $line" }
        lappend clones $fields
    }
    return $clones
}

# SESSIONS

# One corner to a session, as sign-off times them. With both corners loaded, the clock latencies that the SDC
# takes for its port budgets can come from the other corner.
if {![info exists ::env(REPORT_SESSION)]} {
    set clones [read_clones $clone_list]
    file mkdir $session_dir
    file delete $output_dir/stage_slack.txt $output_dir/clones_routed.txt
    foreach corner {slow fast} {
        set ::env(REPORT_SESSION) func/$corner
        file delete $session_dir/stage_slack_$corner.tsv
        if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $script >@ stdout 2>@ stderr}]} {
            fail "the func $corner timing session failed"
        }
    }

    set figures {}
    foreach corner {slow fast} {
        set file $session_dir/stage_slack_$corner.tsv
        if {![file exists $file]} { fail "the func $corner session left no figures" }
        set channel [open $file]
        foreach line [split [string trim [read $channel]] \n] {
            set fields [split $line \t]
            if {[llength $fields] != 4} { fail "unreadable line in $file: $line" }
            dict set figures $corner {*}[lrange $fields 0 1] [lrange $fields 2 3]
        }
        close $channel
    }

    proc figure {corner args} {
        if {![dict exists $::figures $corner {*}$args]} { fail "no $corner figure for $args" }
        return [dict get $::figures $corner {*}$args]
    }

    proc save {name lines} {
        set channel [open $::output_dir/$name w]
        puts $channel [join $lines \n]
        close $channel
        puts [join $lines \n]
    }

    # STAGE TABLE

    set lines [list "Worst slack along the pixel-to-profile path, functional mode, routed layout with extracted parasitics" \
        "Setup at the slow corner, hold at the fast corner (scripts/stage_slack.tcl)" "" \
        [format "%-20s %8s %4s  %-46s %8s %4s  %s" path "setup ns" lane endpoint "hold ns" lane endpoint]]
    set labels [list pixel "pix_* to s1_"]
    foreach stage $stages { lappend labels s$stage "s${stage}_" }
    lappend labels profile "u_profile to prof_*"
    foreach {row label} $labels {
        lassign [figure slow row $row] setup setup_end
        lassign [figure fast row $row] hold hold_end
        set setup_lane [expr {[regexp {^g_lane\[(\d+)\]} $setup_end -> lane] ? $lane : "-"}]
        set hold_lane [expr {[regexp {^g_lane\[(\d+)\]} $hold_end -> lane] ? $lane : "-"}]
        lappend lines [format "%-20s %8.3f %4s  %-46s %8.3f %4s  %s" $label $setup $setup_lane $setup_end $hold $hold_lane $hold_end]
    }
    lappend lines "" "Worst setup slack of each lane at the slow corner (ns)" \
        [format "%-6s %s" stage [join [lmap lane $lanes { format "%8s" "lane $lane" }] ""]]
    foreach stage $stages {
        lappend lines [format "%-6s %s" s${stage}_ [join [lmap lane $lanes { format "%8.3f" [lindex [figure slow lane s${stage}_$lane] 0] }] ""]]
    }
    save stage_slack.txt $lines

    # CLONE TABLE

    set lines [list "Cloned registers: placed slack from the clone list, routed worst setup slack through the D and Q pins" \
        "An undone clone has no copy, and its routed slack is the original register's" \
        "Functional mode, slow corner, extracted parasitics (scripts/stage_slack.tcl)" \
        "Clone list: [string map [list $project_root/ {}] $clone_list]" "" \
        [format "%-40s %6s  %-7s %8s %8s %8s   %8s %8s" "" "" "" placed placed placed routed routed] \
        [format "%-40s %6s  %-7s %8s %8s %8s   %8s %8s" register fanout clone before "with" final original copy]]
    foreach clone $clones {
        lassign $clone register copy fanout before with_clone decision final
        set routed [figure slow clone $register]
        lappend lines [format "%-40s %6d  %-7s %8.3f %8.3f %8.3f   %8s %8s" $register $fanout $decision $before $with_clone $final {*}$routed]
    }
    if {![llength $clones]} { lappend lines "The clone list names no register." }
    save clones_routed.txt $lines
    exit
}

lassign [split $::env(REPORT_SESSION) /] mode corner
open_routed $mode $corner $session_dir/${mode}_$corner

set delay [dict get {slow max fast min} $corner]
set figures {}
set errors {}

proc data_pins {pattern} {
    return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"]
}

# The worst path between two groups of points, or an error when a group is empty or nothing joins them.
proc record_worst {key description from to} {
    if {$from ne "" && ![llength $from]} { lappend ::errors "$description: the start points match nothing"; return }
    if {![llength $to]} { lappend ::errors "$description: the end points match nothing"; return }
    set range [expr {$from eq "" ? [list -to $to] : [list -from $from -to $to]}]
    set path [lindex [find_timing_paths {*}$range -path_delay $::delay -sort_by_slack] 0]
    if {$path eq ""} { lappend ::errors "$description: no timed path"; return }
    lappend ::figures [join [list {*}$key [format %.4f [slack_ns $path]] [get_full_name [$path pin]]] \t]
}

# STAGES

record_worst {row pixel} "pix_* to s1_" [get_ports pix_*] [data_pins g_lane*.u_lane.s1_*]
# A stage row starts at a register, so that the first stage's row is not the pixel port's again.
foreach stage $stages {
    record_worst [list row s$stage] "s${stage}_" [all_registers] [data_pins g_lane*.u_lane.s${stage}_*]
}
record_worst {row profile} "u_profile.prof_* to prof_*" [get_cells -quiet u_profile.prof_*] [get_ports -quiet prof_*]

if {$corner eq "slow"} {
    # A pattern with a wildcard cannot hold an escaped bracket, so the lane index is matched between two single wildcards.
    foreach stage $stages {
        foreach lane $lanes {
            record_worst [list lane s${stage}_$lane] "lane $lane s${stage}_" "" [data_pins "g_lane?$lane?.u_lane.s${stage}_*"]
        }
    }
}

# CLONES

# Names in the clone list are database names with escaped brackets, which the pattern match takes literally.
proc slack_through {name} {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} { fail "$name of the clone list is not in the database" }
    set worst ""
    set cell [get_cells -quiet $name]
    foreach pin_name {D Q} {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
        if {[llength $pin] != 1} { fail "$name has no single $pin_name pin" }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { fail "no timed path through the D or Q pin of $name" }
    return $worst
}

if {$corner eq "slow"} {
    foreach clone [read_clones $clone_list] {
        lassign $clone register copy fanout before with_clone decision final
        if {$decision eq "undone"} {
            if {[[ord::get_db_block] findInst ${register}_clone] ne "NULL"} { fail "$register is undone in the clone list, but its copy is in the database" }
            lappend figures [join [list clone $register [format %.3f [slack_through $register]] -] \t]
            continue
        }
        lappend figures [join [list clone $register [format %.3f [slack_through $register]] [format %.3f [slack_through $copy]]] \t]
    }
}

foreach error $errors { puts "FLOW-ERROR: $error" }
if {[llength $errors]} { fail "[llength $errors] groups without a timed path" }
set channel [open $session_dir/stage_slack_$corner.tsv w]
puts $channel [join $figures \n]
close $channel
