# ----------------------------------------------------------------------------
# chip.tcl   top plan that both levels size from
# ----------------------------------------------------------------------------

# The slices stand in a row at slice_y with the top band above them. The
# slice height is chosen so that the die comes out at die_aspect.
set slice_y        20.0
set band_height    97.0
set edge_margin    10.0
set slice_channel  10.0
set die_aspect     2.0
