# routed tree evened out on extracted wires, each round judged by skew, then hold mended where it fell
repair_clock_tree -max_skew $clock_routed_skew -rounds 3 -judge_by skew -route_args $route_args -extract_args $extract_args
repair_routed_timing -hold_margin $routed_hold_margin -route_args $route_args -extract_args $extract_args
