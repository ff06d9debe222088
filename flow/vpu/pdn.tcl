# SUPPLY NETS
# The SRAMs' array and periphery supplies both join VDD; the partitions' pins are VDD and VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 stripes up and TopMetal2 stripes across the whole core.
# The stripes stop at the core, so that the taps are the rails' only pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# TopMetal2 stripes meet the partitions' TopMetal1 supply pins.
define_pdn_grid -name partitions -macro -cells vpu_line -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# STAGING SRAMS
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins and meet the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
