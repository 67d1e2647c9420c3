source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# One session writes the abstract and the netlist, one extracts both corners, one for each mode writes its SDC and
# one for each corner its timing model. With both corners loaded, a model would take the slow clock-to-output at
# the fast corner.
set view $::env(VIEW)
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project_root/build/views"}]]
file mkdir $views_dir
set stem $views_dir/lenoir_boa
set ::clock_tree_built 1
read_db $build_dir/final.odb

# The tools write no line naming the script, so one is added in each format's own comment syntax.
proc label {path format} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set note "Written by flow/views.tcl from build/flow/final.odb"
    switch $format {
        hash { set text "# $note\n$text" }
        slash { set text "// $note\n$text" }
        liberty {
            if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} { fail "$path has no comment attribute" }
        }
    }
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc read_corner_libraries {corner} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master $::sram_masters {
        read_liberty -corner $corner $::sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
    }
}

# ABSTRACT AND NETLIST

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    label $stem.lef hash
    write_verilog $stem.v
    label $stem.v slash
    exit
}

# PARASITICS

if {$view eq "parasitics"} {
    define_corners slow fast
    read_corner_libraries slow
    read_corner_libraries fast
    read_extracted $stem {slow fast}
    foreach corner {slow fast} { label ${stem}_$corner.spef slash }
    exit
}

# CONSTRAINTS

# The SDC is read after the parasitics, as sign-off reads it, so that the register chosen as the port reference
# is the one nearest the extracted mean arrival. write_sdc then holds every port delay against that register, and
# nothing is sourced.
if {$view in {func shift}} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_corner_libraries $corner
        read_spef -corner $corner ${stem}_$corner.spef
    }

    # Port delays and case values as the project SDC asks for them, to be found again in the written file.
    set requested {}
    foreach command {set_input_delay set_output_delay set_case_analysis} {
        rename ::$command ::project_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set ports [lmap port [lindex $args end] { get_full_name $port }]
            if {"COMMAND" eq "set_case_analysis"} {
                foreach port $ports { dict set ::requested [list case $port] [lindex $args 0] }
            } else {
                set sides [expr {"-max" in $args ? "max" : "-min" in $args ? "min" : "min max"}]
                foreach port $ports {
                    foreach side $sides { dict set ::requested [list COMMAND $port $side] [lindex $args end-1] }
                }
            }
            uplevel 1 [list ::project_COMMAND {*}$args]
        }]
    }
    read_constraints $view
    write_sdc -no_timestamp ${stem}_$view.sdc
    label ${stem}_$view.sdc hash

    set channel [open ${stem}_$view.sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^[ \t]*(source|include)[ \t].*$} $text line]} { fail "the written $view SDC still reads another file: $line" }
    set written {}
    foreach line [split $text \n] {
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> command value port]} {
            set sides [expr {[regexp { -max } $line] ? "max" : [regexp { -min } $line] ? "min" : "min max"}]
            foreach side $sides { dict set written [list $command $port $side] $value }
        } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
            dict set written [list case $port] $value
        }
    }
    set missing 0
    dict for {key value} $requested {
        if {![dict exists $written $key] || ([string is double $value] && abs([dict get $written $key] - $value) > 1e-4)} {
            puts "FLOW-ERROR: the written $view SDC lacks $key $value"
            incr missing
        }
    }
    if {$missing} { fail "$missing port delays or case values of sdc/lenoir_boa_$view.sdc are missing from the written SDC" }
    puts "Views: the $view SDC holds all [dict size $requested] port delays and case values and sources nothing"
    exit
}

# TIMING MODEL

if {$view ni {slow fast}} { fail "unknown view $view" }
define_corners $view
read_corner_libraries $view
read_spef -corner $view ${stem}_$view.spef

# The model would count the SDC's input driver into every arc, clock port included, and the chip's own drivers
# come on top, so the inputs stay undriven here. Likewise its output tables would hold the SDC's load beneath
# their own load index, so the outputs stay unloaded.
foreach command {set_driving_cell set_load} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_constraints func

write_timing_model -library_name lenoir_boa_$view ${stem}_$view.lib
label ${stem}_$view.lib liberty
