# TAG_DROPS counts groups with dropped tags
#
# Metal-only patch on the release 1.1 database, built from the spare group
# south_09 (doc/plan.rst, Metal-only change of release 1.2). Read by
# flow/spare_eco.tcl, scripts/spare_check.tcl and flow/layout_image.py.
#
#   signal NAME INSTANCE/PIN    an existing net, named by a pin on it
#   net NAME                    a new net
#   connect INSTANCE/PIN NAME   the pin leaves its net (a spare's tie, or open) and joins NAME
#   move FROM TO PATTERN        the loads of FROM whose fan-out reaches only registers
#                               that match PATTERN move to TO
#
# Inputs of a used spare that the patch leaves out stay on their tie.

# Existing signals
signal drop_next tag_drop$_SDFF_PP0_/D
signal tag_drop_n tag_drop$_SDFF_PP0_/QN
signal swap_n place3227/Y
signal reset_n place2927/Y

# New nets
net drop_next_n
net seen_clear
net drop_seen_next
net drop_seen_n
net group_drop_next
net group_drop_n

# Invert the per-tag drop
connect spare_south_09_invx2_0/A drop_next
connect spare_south_09_invx2_0/Y drop_next_n

# Clear the mark on a reset or a swap
connect spare_south_09_nand2x1_0/A reset_n
connect spare_south_09_nand2x1_0/B swap_n
connect spare_south_09_nand2x1_0/Y seen_clear

# Set the mark on a drop: drop_seen <= !clear && (drop_seen || drop)
connect spare_south_09_aoi22x1_0/A1 seen_clear
connect spare_south_09_aoi22x1_0/A2 seen_clear
connect spare_south_09_aoi22x1_0/B1 drop_seen_n
connect spare_south_09_aoi22x1_0/B2 drop_next_n
connect spare_south_09_aoi22x1_0/Y drop_seen_next
connect spare_south_09_sdfhx1_0/D drop_seen_next
connect spare_south_09_sdfhx1_0/QN drop_seen_n

# Register the first drop of a group: group_drop <= drop && !drop_seen
connect spare_south_09_ao22x1_0/A1 drop_next
connect spare_south_09_ao22x1_0/A2 drop_seen_n
connect spare_south_09_ao22x1_0/Y group_drop_next
connect spare_south_09_sdfhx1_1/D group_drop_next
connect spare_south_09_sdfhx1_1/QN group_drop_n

# Count groups, not tags
move tag_drop_n group_drop_n u_csr.error_count[4]*
