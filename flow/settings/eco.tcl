# repair on extracted parasitics, in ps
set setup_margin 0
set hold_margin 5
