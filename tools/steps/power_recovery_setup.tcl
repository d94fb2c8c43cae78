# setup mended on extracted wires where the new routes of the resized cells took it under the floor, and slew
# and capacitance where they broke a limit, routed again after each round; hold is left to the routed hold step
repair_routed_timing -skip_hold -setup_margin $recovery_setup_floor -route_args $route_args -extract_args $extract_args
