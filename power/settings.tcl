# release 1.6: release 1.5's function laid out again for lower power from the floorplan on, with the spare
# layout's outline and spare grid and release 1.5's pins
source spares/settings.tcl

# clock tree
# Leaves of up to 24 sinks within 25 um made 703 tree buffers in six levels where 16 sinks within 20 um made
# 1,092 in eight, for 0.47 mW less clock power and 10.7 ps of skew against 13.1 on the same placement
# (tree alone, placement estimates at SS). Wider leaves saved more but spread the registers further.
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 25
# Two stages of the chain are built, and the recovery stage sizes each again from the routed mean (power
# recovery below). With a BUFx2 and its SLVT twin at the root the routed mean was 324.7 ps (run final-3), and
# with one BUFx2 298.6 ps (run final-4), where the placement estimates after the tree differed by 0.2 ps.
# Sized on the routed tree the chain came out as a BUFx4 and an SLVT BUFx2 at 317.1 ps (run final-5).
set clock_delay_chain {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# SRAM clock buffers: the levels above the nearest leaf and the sizes tried for each
set sram_clock_feed_levels 3
set sram_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# delay chain on the routed tree
# With BUFx2, BUFx2 SLVT and BUFx4 the nearest mean was 317.1 ps (run final-5): the stage that drives the
# tree's root buffer is slow into its input, so stronger cells are offered for it too.
set clock_chain_choices {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_mean_aim 310

# power recovery
# Setup is kept at 4 ps or more after the recovery and its routes: the router's setup read within 5 ps of
# sign-off's on 1.4 (+78.4 against +83.2 ps). A round is aimed a little higher, because one that leaves an end
# just under its aim is taken back whole (runs tree-4, recov4a to recov4e, patched-1). At an aim of 3 ps the
# recovery saved 0.12 mW (run recovm3).
set recovery_setup_floor 4
set recovery_setup_margins {8 11 14}
