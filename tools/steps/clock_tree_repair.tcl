# tree repair on placement estimates, after the latency chain and the SRAM buffers
repair_clock_tree
