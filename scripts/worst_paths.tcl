source [file join [file dirname [info script]] routed_session.tcl]

set script [file normalize [info script]]
set output_dir [file normalize [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project_root/build/reports"}]]
set session_dir $output_dir/sessions
set sessions {func slow func fast shift slow shift fast}

# UNITS

# Instance name prefixes, first match wins. A point that matches none is printed as unclassified.
set instance_units {
    {g_lane\[(\d+)\]\.u_lane\.s(\d+)_}  {lane \1 stage \2}
    {g_lane\[(\d+)\]\.u_lane_gate\.}    {lane \1 clock gate}
    {g_lane\[(\d+)\]\.u_lane\.}         {lane \1 outside the stages}
    {(\w+\.)?u_\w*reset\w*\.}           {reset synchronizer}
    {(\w+\.)?u_\w*sync\w*\.}            {crossing synchronizer}
    {u_reg_port\.}                      {register port}
    {u_reg_file\.}                      {register port}
    {u_profile\.}                       {profile output register}
    {u_banks\.}                         {profile banks}
    {u_records\.}                       {record queue}
    {u_kalman_gate\.}                   {Kalman update clock gate}
    {u_kalman\.}                        {Kalman update}
    {u_tracking_gate\.}                 {neck tracker clock gate}
    {u_tracker\.}                       {neck tracker}
    {u_labeler\.}                       {drop labeler}
    {u_center\.}                        {group center}
    {frame_start\$}                     {frame start flag}
}
set memory_units {
    {u_banks\.}    {profile bank memory}
    {u_records\.}  {record queue memory}
}
set port_units {
    pix_*   {pixel port}
    prof_*  {profile port}
    rec_*   {record port}
    drv_*   {drive port}
    reg_*   {register port}
    scan_*  {scan chain}
    rst_*   {reset input}
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        foreach {pattern unit} $::port_units {
            if {[string match $pattern $name]} { return $unit }
        }
        return unclassified
    }
    set instance [get_full_name [$pin instance]]
    set units [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? $::memory_units : $::instance_units}]
    foreach {pattern unit} $units {
        if {[regsub "^$pattern.*" $instance $unit found]} { return $found }
    }
    return unclassified
}

# Shift paths through the scan inputs of the flops and the chain ports count as the scan chain whatever they join.
proc path_unit {start end} {
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    if {"scan chain" in [list $start_unit $end_unit] || [regexp {/SC[DE]$} [get_full_name $end]]} { return "scan chain" }
    if {$start_unit eq $end_unit} { return $start_unit }
    return "$start_unit -> $end_unit"
}


# SESSIONS

# One mode and one corner to a session, as sign-off times them. With both corners loaded, the clock latencies that
# the SDC takes for its port budgets can come from the other corner.
if {![info exists ::env(REPORT_SESSION)]} {
    file mkdir $session_dir
    file delete $output_dir/worst_paths.txt
    foreach {mode corner} $sessions {
        set ::env(REPORT_SESSION) $mode/$corner
        file delete $session_dir/worst_paths_${mode}_$corner.tsv
        if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] $script >@ stdout 2>@ stderr}]} {
            fail "the $mode $corner timing session failed"
        }
    }

    # REPORT

    set lines [list "Worst paths of the routed layout, distinct endpoints, extracted parasitics (scripts/worst_paths.tcl)"]
    foreach {mode corner} $sessions {
        set file $session_dir/worst_paths_${mode}_$corner.tsv
        if {![file exists $file]} { fail "the $mode $corner session left no paths" }
        set channel [open $file]
        set rows [split [string trim [read $channel]] \n]
        close $channel
        set check [dict get {slow setup fast hold} $corner]
        lappend lines "" "$mode mode, $check at the $corner corner" \
            [format "  %-12s %8s  %-48s %-52s %s" check "slack ns" "start point" "end point" "belongs to"]
        foreach row $rows {
            if {[llength [split $row \t]] != 5} { fail "unreadable line in $file: $row" }
            lappend lines [format "  %-12s %8.3f  %-48s %-52s %s" {*}[split $row \t]]
        }
    }
    set channel [open $output_dir/worst_paths.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit
}

lassign [split $::env(REPORT_SESSION) /] mode corner
open_routed $mode $corner $session_dir/${mode}_$corner

# WORST PATHS

proc path_row {path} {
    set start [get_property $path startpoint]
    return [join [list [$path check_role] [format %.4f [slack_ns $path]] [get_full_name $start] [get_full_name [$path pin]] \
        [path_unit $start [$path pin]]] \t]
}

# Recovery and removal are listed apart from setup and hold, as sign-off does. They are switched off for the data
# ends, because a reset port with a path delay bound puts thousands of recovery ends into the path delay group
# ahead of its data ends.
set delay [dict get {slow max fast min} $corner]
set sta_recovery_removal_checks_enabled 0
set rows {}
set seen {}
foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    set end [get_full_name [$path pin]]
    if {$end in $seen} continue
    lappend seen $end
    lappend rows [path_row $path]
    if {[llength $rows] == 5} break
}

set sta_recovery_removal_checks_enabled 1
set asynchronous [lindex [find_timing_paths -to [get_pins -quiet -hierarchical {*/RESET_B */SET_B}] -path_delay $delay -sort_by_slack] 0]
if {![llength $rows]} { fail "no timed path in $mode mode at the $corner corner" }
if {$asynchronous ne ""} { lappend rows [path_row $asynchronous] }
set channel [open $session_dir/worst_paths_${mode}_$corner.tsv w]
puts $channel [join $rows \n]
close $channel
