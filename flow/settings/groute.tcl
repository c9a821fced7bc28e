# layer adjustments
# M2 and M3 keep a quarter of their tracks for access to the cell pins. M4 and
# M5 reach only macro pins and M6 and M7 none, and the reserved tracks are
# already missing from the M6 and M7 grids, so nothing more is kept there. At
# 0.25 on every layer the route overflows where wires cross the south field,
# on which only M6 runs east to west. M4 keeps nothing either, because the
# strip under the south field needs every M4 track at the field's west corner.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.0 M5 0.05 M6 0.0 M7 0.0}
set congestion_iterations 100

# timing repair, in ps
set setup_margin 10
set hold_margin 5
