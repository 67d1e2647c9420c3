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
set layout_name [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "build/flow/final.odb"}]
set layout [file normalize [file join $project_root $layout_name]]
read_db $layout

# The tools write no line naming the script, so one is added in each format's own comment syntax.
proc label {path format} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set note "Written by flow/views.tcl from $::layout_name"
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

# VIEWS_SDC names constraints that a variant of the block adds to the project's own.
proc read_extra_constraints {} {
    if {[info exists ::env(VIEWS_SDC)]} { read_sdc $::env(VIEWS_SDC) }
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

    # write_abstract_lef blocks each occupied layer only as far as the block's shapes reach, which leaves a strip
    # along the east edge open to the chip's router. Its obstructions are written again over the whole die on the same
    # layers, with the pin shapes cut out.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set channel [open $stem.lef]
    set text [read $channel]
    close $channel
    if {![regexp {\n  OBS\n.*?\n  END\n} $text written]} { fail "$stem.lef holds no obstructions" }

    set obstructions "\n  OBS\n"
    foreach {line layer} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $written] {
        set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer} { continue }
                    set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    set cover [odb::subtractSet $cover $pin]
                }
            }
        }
        append obstructions "    LAYER $layer ;\n"
        foreach rect [odb::getRectangles $cover] {
            set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {$value / $microns} }]
            append obstructions "      RECT  [join $corners] ;\n"
        }
    }
    append obstructions "  END\n"

    set channel [open $stem.lef.tmp w]
    puts -nonewline $channel [string map [list $written $obstructions] $text]
    close $channel
    file rename -force $stem.lef.tmp $stem.lef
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
    read_extra_constraints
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
read_extra_constraints

write_timing_model -library_name lenoir_boa_$view ${stem}_$view.lib
label ${stem}_$view.lib liberty

# write_timing_model gives the cell its instance area on a line without a semicolon and lists the supplies as
# plain input pins. A strict Liberty compiler stops on the first and counts the supplies as signals, so the area
# is set to the die's and each supply becomes a pg_pin of the corner's voltage, related to every signal pin.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
set supplies {}
foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
        POWER { dict set supplies [$bterm getName] primary_power }
        GROUND { dict set supplies [$bterm getName] primary_ground }
    }
}
set power [lindex [dict keys [dict filter $supplies value primary_power]] 0]
set ground [lindex [dict keys [dict filter $supplies value primary_ground]] 0]
if {[dict size $supplies] != 2 || $power eq "" || $ground eq ""} { fail "the block needs one power and one ground port, not: $supplies" }
set supplies [dict create $power primary_power $ground primary_ground]

set model ${stem}_$view.lib
set channel [open $model]
set text [read $channel]
close $channel

if {[regsub -all -line {^([ \t]*)area[ \t]*:[ \t]*[-+0-9.eE]+[ \t]*;?[ \t]*$} $text "\\1area : $footprint;" text] != 1} {
    fail "$model does not hold exactly one area attribute"
}
if {![regexp -line {^([ \t]*)nom_voltage[ \t]*:[ \t]*([0-9.]+);[ \t]*$} $text line indent voltage]} { fail "$model has no nom_voltage" }
set voltage_maps [join [lmap {name type} $supplies {
    format "%svoltage_map (%s, %s);" $indent $name [expr {$type eq "primary_power" ? $voltage : "0.0"}]
}] \n]
set text [string map [list $line "$line\n$voltage_maps"] $text]

dict for {name type} $supplies {
    set pattern "\n(\[ \t\]*)pin\\(\"$name\"\\) \\{\n\[ \t\]*direction : input;\n\[ \t\]*capacitance : \[0-9.\]+;\n\[ \t\]*\\}"
    set group "\n\\1pg_pin (\"$name\") {\n\\1  pg_type : $type;\n\\1  voltage_name : $name;\n\\1}"
    if {[regsub $pattern $text $group text] != 1} { fail "$model has no plain pin $name to make a pg_pin of" }
}

set signals [regexp -all {\n[ \t]*pin\("[^"]+"\) \{} $text]
set related "\\1\\2related_power_pin : $power;\n\\2related_ground_pin : $ground;\n"
if {[regsub -all {(\n[ \t]*pin\("[^"]+"\) \{\n([ \t]*)direction : [a-z]+;\n)} $text $related text] != $signals} {
    fail "$model has a signal pin whose group does not start with its direction"
}

set channel [open $model.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $model.tmp $model
puts "Views: $view model with area $footprint um2, supplies [join [dict keys $supplies] { and }] as pg_pin, $signals signal pins"
