# data-path cells sized down on extracted wires where setup keeps the aim; ends count as misses only under the
# floor
repair_timing -recover_power 100 -setup_margin $recovery_margin -setup_target $recovery_setup_floor
