# Worst setup slack of each lane stage's register group on the routed database, slow corner, extracted wires.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

set ::clock_tree_built 1
set database [expr {[info exists ::env(STAGE_SLACK_ODB)] ? $::env(STAGE_SLACK_ODB) : "final"}]
load_stage $database
file mkdir $project_root/build/stage_slack
read_extracted $project_root/build/stage_slack/$database {slow fast}
report_units

# PER-STAGE TABLE

puts "Worst setup slack along the pixel-to-profile path, slow corner, routed ($database)"
puts [format "%-8s %10s  %s" group "slack ns" endpoint]
set missing 0
foreach stage {1 2 3 4 5 6 7 8 9 10} {
    set cells [get_cells -quiet -hierarchical "g_lane*.u_lane.s${stage}_*"]
    if {$stage == 10} {
        set cells [concat $cells [get_cells -quiet {u_profile.prof_data* u_profile.prof_valid*}]]
    }
    set pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
    if {![llength $pins]} {
        puts "STAGE-SLACK-ERROR: no register pins for stage $stage"
        incr missing
        continue
    }
    set paths [find_timing_paths -to $pins -scenes slow -path_delay max -sort_by_slack]
    if {![llength $paths]} {
        puts "STAGE-SLACK-ERROR: no timed path ends in stage $stage"
        incr missing
        continue
    }
    set path [lindex $paths 0]
    puts [format "s%-7s %10.3f  %s" "${stage}_" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
if {$missing} { fail "$missing stage groups without a slack" }
