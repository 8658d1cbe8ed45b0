# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Block supply pins are the TopMetal1 straps. TopMetal2 belongs to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# The ring's north and south sides are on Metal5: on TopMetal1 alone the straps of one
# net would short the ring of the other where they cross it.
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID

# The SRAM supply pins run upright on Metal4 (VDD! in the periphery, VDDARRAY! over the
# array, VSS! throughout). Metal5 straps cross all of them and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 8.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
