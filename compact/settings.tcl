# the compact derivative (release 1.3): release 1.1's netlist on an outline of 65% starting utilization

# floorplan
set target_utilization 0.65
# 471 rows would make a die of 27,322.6 um2, above the derivative's goal of 27,250 um2
set max_core_rows 470
# the first layout (run compact-place-1) derived 469 rows from a scan cell area of 8,267.3 um2 and the SRAMs'
# 8,426.9 um2; later netlists are placed in it, and the floorplan prints their utilization
set frozen_core {202.608 126.630}

# placement
# the movable cells fill 56% of the placeable area, so any target from 0.70 to 0.85 leaves the placer room;
# 0.85 gave the shortest wires and met the placed timing, where 0.78 missed it on two resampler products
# (runs compact-place-1 and compact-place-2)
set placement_density 0.85
set placement_padding 1

# clock tree
# three BUFx4 stages left the routed mean at 302.9 ps against 310 (run compact-route-2), and the stage that
# drives the tree's root buffer as a BUFx2 adds about 5 ps where a fourth BUFx4 would add 25
set clock_delay_chain {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
