# Rows stop one halo short of every macro and short pieces are dropped, so that no rail is left
# in the gaps between neighbouring macros.
cut_rows -halo_width_x $::env(MMT_MACRO_HALO_SIDE) -halo_width_y $::env(MMT_MACRO_HALO_SIDE) \
  -row_min_width 20
