# corners
# the corner-free views (abstract, netlists, constraints) are written in the
# session of the first corner.
set view_corners {ss ff}

# extraction model of each corner
# the platform's extraction rules hold a single model, so both corners
# extract with it and their SPEF differ only in name.
set extraction_models {ss 0 ff 0}

# abstract
set abstract_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set abstract_supply_layers {M8 M9}
