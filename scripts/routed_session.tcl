source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# One corner's Liberty files, as sign-off loads them for one session.
proc read_corner {corner} {
    define_corners $corner
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master $::sram_masters {
        read_liberty -corner $corner $::sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
    }
}

# The routed database at one corner in one mode. The SDC places the port budgets at the mean register clock
# arrival, so the parasitics go in before it, as they do at sign-off.
proc open_routed {mode corner scratch} {
    set ::clock_tree_built 1
    read_db $::build_dir/final.odb
    read_corner $corner
    file mkdir $scratch
    read_extracted $scratch/final $corner
    file delete -force $scratch
    read_constraints $mode
}
