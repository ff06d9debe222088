# FLOORPLAN PLAN
# Two SRAMs at the north end, pin edges facing a band of cells between them.
set sram_master_name RM_IHPSG13_1P_512x64_c2_bm_bist
set utilization 0.53
set side_channel 48.0              ;# beside the SRAMs, at least 40 um
set band_rows 16                   ;# rows of cells between the two keep-outs
lassign $::env(MACRO_PLACE_HALO) keepout
set margin_x 4.80
set margin_y 7.56

# Cell area added after synthesis, as measured on placed runs: repair buffers and ties.
set repair_growth 1.05

set site_width 0.48
set row_height 3.78
