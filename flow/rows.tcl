# Placement rows

# Keep a narrow strip free of rows around each macro
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
