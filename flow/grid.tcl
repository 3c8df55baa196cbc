# The standard-cell grid that the floorplan and the power grid share: the
# halo that cuts rows and rails around every macro, and the M5 strap pairs
# of the slice's core grid (a strap's offset locates its centre from the
# core's west edge).
set macro_halo 2.0
set slice_strap_width 0.12
set slice_strap_spacing 0.072
set slice_strap_pitch 5.4
set slice_strap_offset 1.08
