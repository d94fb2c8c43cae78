# setup and hold mended on extracted wires of the routed edit, routed again after each round
repair_routed_timing -hold_margin $routed_hold_margin -route_args $route_args -extract_args $extract_args
