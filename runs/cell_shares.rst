Cell shares and utilization
===========================

Cell shares of the signed-off database, written by scripts/cell_shares.tcl (make cell-shares) and copied here from build/reports/cell_shares.rst.

Database build/cec/6_final.odb; starting utilization from build/cec/2_floorplan.odb. Hold buffers are the instances named hold[0-9]*. Cells exclude taps, fill, decaps and macros.

================================  ========  ==========  ======  =================================================================================
Figure                            Measured  Limit       Result  Detail
================================  ========  ==========  ======  =================================================================================
Hold buffers, share of cell area  2.25%     <= 10%      ok      2005 instances, 146.2 of 6495.8 um2: 2004 BUFx2_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_SL
SLVT, share of cell instances     5.47%     <= 25%      ok      2122 of 38793 (LVT 33739, RVT 2932)
Starting utilization              56.00%    56% +- 0.5  ok      2_floorplan.odb: (5654.4 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Utilization                       58.65%    -           -       6_final.odb: (6495.8 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
================================  ========  ==========  ======  =================================================================================

