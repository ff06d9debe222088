# TIMING VIEW AND ABSTRACT
# One corner a session: with several corners loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_6_place_repair_timing"}]
read_db $::env(RESULTS_DIR)/$source.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The views are written in no single mode, so they keep the scan arcs, and with no
# driver on the ports, which would count into every arc.
set ::env(VPU_VIEWS) 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
