source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

# The repair stage's slews on its own extraction, in a session of its own: extract_parasitics drops the detailed
# router's patches from the wires that it reads, and the repair stage's database must keep them.
set ::clock_tree_built 1
load_stage repair_slew
read_sdc $project_root/eco/memtest.sdc
read_extracted $build_dir/repair_slew {slow fast}
file delete $build_dir/repair_slew_slow.spef $build_dir/repair_slew_fast.spef
set_max_transition 0.5 [current_design]
report_check_types -max_slew -violators -digits 4 > $build_dir/repair_slew.rpt
