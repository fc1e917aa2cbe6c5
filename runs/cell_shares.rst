Cell shares and utilization
===========================

The cell shares of the clean sign-off run of commit b49d5bd (runs/clean_runs.rst), written by scripts/cell_shares.tcl (make cell-shares) and copied here from build/reports/cell_shares.rst.

Database build/cec/6_final.odb; starting utilization from build/cec/2_floorplan.odb. Hold buffers are the instances named hold[0-9]*. Cells exclude taps, fill, decaps and macros.

================================  ========  ==========  ======  ===========================================================================
Figure                            Measured  Limit       Result  Detail
================================  ========  ==========  ======  ===========================================================================
Hold buffers, share of cell area  2.29%     <= 10%      ok      2038 instances, 148.6 of 6499.9 um2: 2038 BUFx2_ASAP7_75t_R
SLVT, share of cell instances     5.53%     <= 25%      ok      2148 of 38845 (LVT 33730, RVT 2967)
Starting utilization              56.00%    56% +- 0.5  ok      2_floorplan.odb: (5654.4 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Utilization                       58.67%    -           -       6_final.odb: (6499.9 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
================================  ========  ==========  ======  ===========================================================================

