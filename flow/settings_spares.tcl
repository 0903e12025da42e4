# SPARE CELLS
# Clusters of spare cells for a later metal-only fix. The grid pitch keeps every cell within the reach of a
# cluster with room for the cluster's own spread, and the capture row's pin channels, which the grid points
# over the memories miss, get two clusters each. A cluster takes two register bits with load enable and
# synchronous reset and about ten gates besides (specification, spare cells).
set spare_prefix spare
set spare_grid_columns 10                   ;# 26.6 um pitch over the core width
set spare_grid_rows 5                       ;# 26.5 um pitch over the core height
set spare_reach 40.0                        ;# um, Manhattan, from every cell but taps and fill to a cluster
set spare_point_clearance 2.0               ;# um, from a grid point to a memory's halo
set spare_point_shift 2.5                   ;# um, that a grid point may move to keep that clearance
set spare_channel_clusters 2                ;# in each pin channel of the capture row
set spare_row_width 5.4                     ;# um, cells of a cluster in rows of about this width
set spare_mix {
    flop    SDFHx1_ASAP7_75t_R      2
    inv     INVx1_ASAP7_75t_R       6
    nand    NAND2xp5_ASAP7_75t_R    4
    nor     NOR2xp67_ASAP7_75t_R    3
    oai22   OAI22xp5_ASAP7_75t_R    4
    aoi22   AOI22xp5_ASAP7_75t_R    3
    oai21   OAI21xp5_ASAP7_75t_R    1
    aoi21   AOI21xp5_ASAP7_75t_R    1
    xor     XOR2xp5_ASAP7_75t_R     1
    ao22    AO22x1_ASAP7_75t_R      2
    buf     BUFx2_ASAP7_75t_R       2
    clkbuf  BUFx4_ASAP7_75t_R       1
    hold    HB1xp67_ASAP7_75t_R     1
    tiehi   TIEHIx1_ASAP7_75t_R     1
    tielo   TIELOx1_ASAP7_75t_R     1
}
set spare_input_tie TIELOx1_ASAP7_75t_R     ;# holds spare inputs low, clocks included
set spare_tie_fanout 16                     ;# inputs on one tie cell

# ID TIES
# The grade and revision bits of the ID, a TIEHI and a TIELO a bit, one of them unloaded
set id_tie_cells {u_regs.u_id_ties.g_bit*}
set id_tie_bits 8
set id_tie_twin_distance 2.0                ;# um, between a bit's two cells
