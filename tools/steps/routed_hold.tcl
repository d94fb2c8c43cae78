# hold mended on extracted wires where it fell under the margin
repair_routed_timing -hold_margin $routed_hold_margin -route_args $route_args -extract_args $extract_args
