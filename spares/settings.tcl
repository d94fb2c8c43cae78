# release 1.4: the compact derivative (release 1.3) laid out again with clusters of spare cells for metal-only
# changes; its outline, placement settings and flow up to global placement are the derivative's
source compact/settings.tcl

# spare clusters (flow/spares.tcl): three rows of six in the north band and three in each of the seven strips
# beside the SRAMs, 39 clusters
set spare_grid {north_rows 3 north_columns 6 strip_clusters 3}
# one cluster: kind, master and count of its 19 cells, in kinds and sizes that the flow already uses
set spare_cluster {
    flop  SDFHx1_ASAP7_75t_L  2
    inv   INVx1_ASAP7_75t_L   4
    nand  NAND2x1_ASAP7_75t_L 2
    nor   NOR2x1_ASAP7_75t_L  2
    aoi   AOI22x1_ASAP7_75t_L 2
    oai   OAI22x1_ASAP7_75t_L 2
    and   AND2x2_ASAP7_75t_L  1
    or    OR2x2_ASAP7_75t_L   1
    xor   XOR2x2_ASAP7_75t_L  1
    buf   BUFx2_ASAP7_75t_L   1
    tielo TIELOx1_ASAP7_75t_L 1
}
# a cluster stands in three rows, about 2.9 um wide
set spare_cluster_rows 3
# the flops of the clusters nearest the register port's registers are on cfg_clk, the rest on clk
set spare_port_clock_clusters 2

# clock tree
# with the derivative's chain the routed mean was 296.9 ps (run spares-route-1): the tree builder made fuller
# leaves here and its tree came 9 ps earlier. Four stages, the three nearest the root of BUFx2, brought it to
# 308.4 ps (run spares-route-2), against the aim of 310 within 5 ps.
set clock_delay_chain {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
