# repair on extracted parasitics, in ps. The detailed route runs without
# timing, which left a path at -6.5 ps in run route-5; the setup margin gives
# the repaired paths room for the reroute after them.
set setup_margin 10
set hold_margin 5
