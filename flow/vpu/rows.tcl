# SRAM keep-outs
# Rows within the keep-out around each SRAM are removed, so no cell stands there.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y
