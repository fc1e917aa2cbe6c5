.. Copy of build/reports/cell_shares.rst of release 2.0's run C (commit 20147db); written by scripts/cell_shares.tcl

Cell shares and utilization
===========================

Database build/cec/6_final.odb; starting utilization from build/cec/2_floorplan.odb. Hold buffers are the instances named hold[0-9]*. Cells exclude taps, fill, decaps and macros.

================================  ========  ==========  ======  ===========================================================================
Figure                            Measured  Limit       Result  Detail
================================  ========  ==========  ======  ===========================================================================
Hold buffers, share of cell area  2.37%     <= 10%      ok      2151 instances, 156.8 of 6609.9 um2: 2151 BUFx2_ASAP7_75t_R
SLVT, share of cell instances     5.34%     <= 25%      ok      2117 of 39671 (LVT 34491, RVT 3063)
Starting utilization              56.08%    56% +- 0.5  ok      2_floorplan.odb: (5680.0 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Utilization                       59.01%    -           -       6_final.odb: (6609.9 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
================================  ========  ==========  ======  ===========================================================================

