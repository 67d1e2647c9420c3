source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { return "" }
    set file [file normalize $::env($variable)]
    if {![file exists $file]} { fail "$variable names $file, which does not exist" }
    return $file
}

set odb_file [input_file POWER_ODB]
set activity_file [input_file POWER_ACTIVITY]
set released_file [input_file POWER_RELEASED]
set spef_file [input_file POWER_SPEF]
set signoff_file [input_file POWER_SIGNOFF]
if {$odb_file eq ""} { fail "POWER_ODB must name a routed database" }
if {$activity_file eq ""} { fail "POWER_ACTIVITY must name the activity file of a sign-off run (activity/activity.tcl)" }
if {![info exists ::env(POWER_OUTPUT)] || $::env(POWER_OUTPUT) eq ""} { fail "POWER_OUTPUT must name the table to write" }
set output_file [file normalize $::env(POWER_OUTPUT)]
file mkdir [file dirname $output_file]

# TYPICAL CORNER

set corner typ_1p20V_25C
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib

# The SRAM models time the read data from A_CLK as an edge-triggered output, and OpenSTA then keeps no simulated
# activity on those pins nor on the register inputs that they drive. The copies read here give that arc as
# combinational, which leaves every power table as it is.
foreach master $sram_masters {
    set channel [open $sram_dir/lib/${master}_$corner.lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] != 1} {
        fail "expected one rising_edge arc in the $master model"
    }
    set copy [file dirname $output_file]/${master}_${corner}_power.lib
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
}
read_db $odb_file

# PARASITICS

# The typical corner takes the extracted capacitance as it is, without the 12% that the slow and fast corners add
# or remove.
if {$spef_file eq ""} {
    set parasitics "extracted from the database (OpenRCX)"
    set scratch_spef [file rootname $output_file]_typ.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $scratch_spef
    read_spef $scratch_spef
    file delete $scratch_spef
} else {
    set parasitics $spef_file
    read_spef $spef_file
}

# BOUNDARY

# Only the driving cell and the output load of the functional constraints are applied. The clocks stay undefined,
# so every clock pin keeps the activity of the simulation and a gated or stopped clock counts as it ran.
set sdc_file $project_root/sdc/lenoir_boa_func.sdc
set channel [open $sdc_file]
set sdc_lines [split [read $channel] \n]
close $channel
set boundary_commands 0
set clock_ports {}
foreach line $sdc_lines {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        eval $line
        incr boundary_commands
    }
    if {[regexp {^\s*create_clock\s.*\[get_ports\s+(\w+)\]} $line -> port]} { lappend clock_ports $port }
}
if {$boundary_commands != 2} { fail "expected one set_driving_cell and one set_load in $sdc_file, found $boundary_commands commands" }
if {![llength $clock_ports]} { fail "no create_clock on a port in $sdc_file" }

# ACTIVITY

# The file sets the simulated density and duty of every pin and port that it names, from an array in the namespace
# of the sign-off session.
namespace eval ::so {}
source $activity_file
set signal_pins 0
set annotated_pins 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr signal_pins
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated_pins }
    }
}

# A pin that the file leaves out has no simulated activity, which would put a guess into the breakdown. Activity
# from another netlist leaves many pins out.
if {!$signal_pins || $annotated_pins < 0.99 * $signal_pins} {
    fail "$activity_file annotates $annotated_pins of $signal_pins signal pins, under 99%"
}

# CLOCK NETWORK

# The network is traced from the clock ports through buffers, inverters and the clock pins of clock gates. A
# register's clock pin at its end is kept apart, because the register's internal power holds it.
proc plain_name {object} { return [string map {\\ {}} [get_full_name $object]] }

set clock_cells {}
set register_clock_pins {}
set nets {}
foreach port $clock_ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port drives no net" }
    lappend nets [sta::find_net [[$bterm getNet] getName]]
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set clock_gate [expr {[$cell find_liberty_port GCLK] ne "NULL" && [get_property $pin lib_pin_name] eq "CLK"}]
        if {[$cell is_buffer] || [$cell is_inverter] || $clock_gate} {
            set name [plain_name $inst]
            if {[dict exists $clock_cells $name]} continue
            dict set clock_cells $name 1
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {[$output net] ne "NULL"} { lappend nets [$output net] }
            }
        } elseif {[get_property $pin is_register_clock] && [get_property $inst ref_name] ni $sram_masters} {
            lappend register_clock_pins $pin
        }
    }
}
if {![dict size $clock_cells] || ![llength $register_clock_pins]} { fail "no clock network traced from the ports $clock_ports" }

# INSTANCE POWER

set scene [sta::cmd_scene]
set instance_power {}
set macros {}
foreach inst [sta::network_leaf_instances] {
    set name [plain_name $inst]
    dict set instance_power $name [lrange [sta::instance_power $inst $scene] 0 2]
    if {[get_property $inst ref_name] in $sram_masters} { dict set macros $name 1 }
}

# REGISTER CLOCK PINS

# OpenSTA gives internal power by instance, not by pin. A register's clock pin share is the rise in its internal
# power when the pin's density is doubled, because the clock pin's own arcs scale with its density. The output
# arcs see that density only in the weight of each related pin, where the few reset toggles weigh nothing beside
# the clock. Every activity is read before any is set, since a read after a change propagates the whole design
# again.
set clock_pin_activity [lmap pin $register_clock_pins { lrange [get_property $pin activity] 0 1 }]
foreach pin $register_clock_pins activity $clock_pin_activity {
    lassign $activity density duty
    sta::set_power_pin_activity $pin [expr {2.0 * $density}] $duty
}
set clock_pin_power {}
foreach pin $register_clock_pins {
    set name [plain_name [$pin instance]]
    set doubled [lindex [sta::instance_power [$pin instance] $scene] 0]
    dict set clock_pin_power $name [expr {$doubled - [lindex [dict get $instance_power $name] 0]}]
}

# GROUPS

set released {}
if {$released_file ne ""} {
    set channel [open $released_file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} { dict set released [string map {\\ {}} [string trim $line]] 1 }
    }
    close $channel
    if {![dict size $released]} { fail "$released_file lists no cell" }
}

set groups {clock clock_cells clock_pins clock_eco eco taps rest macros total}
foreach group $groups {
    dict set sums $group {0.0 0.0 0.0}
    dict set counts $group 0
}
proc add {group values} {
    set sum [dict get $::sums $group]
    dict set ::sums $group [lmap a $sum b $values { expr {$a + $b} }]
    dict incr ::counts $group
}

dict for {name values} $instance_power {
    set new [expr {[dict size $released] && ![dict exists $released $name]}]
    add total $values
    if {[dict exists $clock_cells $name]} {
        add clock $values
        add clock_cells $values
        if {$new} { add clock_eco $values }
        continue
    }
    if {[dict exists $clock_pin_power $name]} {
        set pin_power [list [dict get $clock_pin_power $name] 0.0 0.0]
        add clock $pin_power
        add clock_pins $pin_power
        if {$new} { add clock_eco $pin_power }
        lset values 0 [expr {[lindex $values 0] - [lindex $pin_power 0]}]
    }
    if {[string match eco_tap_* $name]} {
        add taps $values
    } elseif {$new} {
        add eco $values
    } else {
        add rest $values
        if {[dict exists $macros $name]} { add macros $values }
    }
}
# A register's clock pin share counts it in the clock row as well as in its own.
dict set counts clock [expr {[dict get $counts clock_cells] + [dict get $counts clock_pins]}]

# REPORT

set labels {
    clock       "clock network"
    clock_cells "  buffers and gates, with the clock nets"
    clock_pins  "  register clock pins, internal"
    clock_eco   "  of which ECO cells"
    eco         "ECO cells, less taps and clock share"
    taps        "ECO taps (eco_tap_*), with their output nets"
    rest        "rest"
    macros      "  of which SRAM macros"
    total       "total"
}
set lines [list "Power of [[ord::get_db_block] getName] on the workload at the $corner corner (scripts/power_breakdown.tcl)" \
    "  database    $odb_file" \
    "  activity    $activity_file ($annotated_pins of $signal_pins signal pins annotated)" \
    "  parasitics  $parasitics" \
    "  released    [expr {$released_file eq "" ? "no list, every cell counted as released" : "$released_file ([dict size $released] cells)"}]" \
    "  clock       cells traced from [join $clock_ports " and "] through buffers, inverters and clock gates, with the" \
    "              nets they drive, and the internal power of the registers' clock pins (SRAM clock pins stay in" \
    "              the macros)" \
    "" [format "%-46s %7s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total mW"]]
dict for {group label} $labels {
    lassign [dict get $sums $group] internal switching leakage
    lappend lines [format "%-46s %7d %10.3f %10.3f %10.3f %10.3f" $label [dict get $counts $group] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
}
set total_mw [expr {[tcl::mathop::+ {*}[dict get $sums total]] * 1e3}]
if {$signoff_file ne ""} {
    set channel [open $signoff_file]
    set report [read $channel]
    close $channel
    if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $report -> signoff_mw]} { fail "$signoff_file holds no power_mw figure" }
    lappend lines "" [format "sign-off power_mw %.3f mW (%s), this breakdown %+.3f mW (%+.2f%%)" $signoff_mw $signoff_file \
        [expr {$total_mw - $signoff_mw}] [expr {100.0 * ($total_mw - $signoff_mw) / $signoff_mw}]]
}

set channel [open $output_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
