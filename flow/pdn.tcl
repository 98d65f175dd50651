# SUPPLY NETS
# The SRAM's array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows join TopMetal1 straps up the core through via
# stacks. The block's supply pins are the TopMetal1 straps, and TopMetal2 stays
# free for the chip. The cell area has no Metal5 straps: straps there lie across
# the rails and would block the stacks (PDN-0179), and Metal5 is the only
# signal layer over the SRAMs, so it is kept for routing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's supply pins are Metal4 bars up its full height. Metal5 straps cross
# them every 30 um, so that both the periphery (VDD!) and the array
# (VDDARRAY!) are met in either orientation, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 1.8 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
