# Spare cell plan
# Read by the placement stage (flow/spares.tcl) and by the own check
# (scripts/spare_check.tcl). doc/plan.rst, Spare cells, gives the reasons.

set spare_prefix spare_

# Cells of one group, all LVT, and how many of each
set spare_group_cells {
    INVx2_ASAP7_75t_L   2
    BUFx4_ASAP7_75t_L   1
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L  2
    XOR2x1_ASAP7_75t_L  1
    XNOR2x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L  1
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L  2
}

# Tie cells of one group; the inputs are shared out between them
set spare_group_ties {
    TIELOx1_ASAP7_75t_L 2
}

# Groups per region, and the largest Manhattan distance in um from the centre
# of any standard cell of the region to the centre of its nearest group
set spare_regions {
    south 14 31.0
    north 12 27.0
    band  12 28.0
}
