# ROWS AROUND THE MACROS
# The kit has no tap or end cap. Rows are cut back by the macro keep-out on every side.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
