source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# One session writes the abstract, the netlist and the functional SDC, and one session for each corner its SPEF
# and timing model. With both corners loaded, a model would take the slow clock-to-output at the fast corner.
set view $::env(VIEW)
set views_dir $project_root/build/views
file mkdir $views_dir
set ::clock_tree_built 1
read_db $build_dir/final.odb

if {$view eq "abstract"} {
    read_views
    read_constraints func
    write_abstract_lef -bloat_occupied_layers $views_dir/lenoir_boa.lef
    write_verilog $views_dir/lenoir_boa.v
    write_sdc -no_timestamp $views_dir/lenoir_boa_func.sdc
    exit
}

define_corners $view
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $view]
read_liberty -corner $view $platform_dir/lib/sg13g2_stdcell_$suffix.lib
foreach master $sram_masters {
    read_liberty -corner $view $sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $view].lib
}

# The model would count the SDC's input driver into every arc, clock port included, and the chip's own drivers
# come on top, so the inputs stay undriven here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func

read_extracted $views_dir/lenoir_boa $view
write_timing_model -library_name lenoir_boa_$view $views_dir/lenoir_boa_$view.lib
