source [file join [file dirname [info script]] common.tcl]

load_stage scan

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH

# First estimate, per rail, against 3% of the slow corner's 1.08 V (32 mV), for 100 mW (83 mA), about twice
# what the cell count and the four SRAMs suggest:
# - TopMetal1 straps 2.2 um wide (0.021 ohm/sq) every 75.6 um give 33 straps a net over a 2,500 um core. Fed at
#   one end only, a 500 um strap that carries 2.5 mA drops 6 mV.
# - Metal1 rails (0.44 um, 0.135 ohm/sq) fed every 75.6 um drop 0.1 mV at the middle of a span, and a via stack
#   from Metal1 to TopMetal1 carries 40 uA.
# The pitch therefore leaves about five times the drop for the chip's own feed, and costs 3% of the Metal2 to
# Metal4 tracks at the stacks. The drop needs no Metal5 straps over the logic, and pdngen could not build them
# beside the Metal1 to TopMetal1 stacks (PDN-0179, or no end), so Metal5 carries straps over the SRAMs only.

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID

# The SRAM supplies are upright Metal4 rails over the full macro height, so Metal5 straps cross them every
# 20 um and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_macros
check_constrained
save_stage pdn
