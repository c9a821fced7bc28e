# timing repair
set setup_margin 10
set hold_margin 10
