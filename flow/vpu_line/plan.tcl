# FLOORPLAN PLAN
# Two SRAMs at the north end, pin edges facing a band of cells between them.
set sram_master_name RM_IHPSG13_1P_512x64_c2_bm_bist
set utilization 0.53
# The side channels need 40 um for the signals between the band and the main logic.
# They are wider so that the partitions' row, which sets the unit's width, gives a
# 2:1 die tall enough for the top's bands under the partitions.
set side_channel 88.0
set band_rows 16                   ;# rows of cells between the two keep-outs
lassign $::env(MACRO_PLACE_HALO) keepout
set margin_x 4.80
set margin_y 7.56

# Cell area added after synthesis, as measured on placed runs: repair buffers and ties.
set repair_growth 1.12

set site_width 0.48
set row_height 3.78
