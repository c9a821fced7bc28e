# detailed route
set route_bottom_layer M2
set route_top_layer M7
