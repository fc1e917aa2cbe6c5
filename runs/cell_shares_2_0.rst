.. Copy of build/reports/cell_shares.rst of release 2.0's run B; written by scripts/cell_shares.tcl

Cell shares and utilization
===========================

Database build/cec/6_final.odb; starting utilization from build/cec/2_floorplan.odb. Hold buffers are the instances named hold[0-9]*. Cells exclude taps, fill, decaps and macros.

================================  ========  ==========  ======  ===========================================================================
Figure                            Measured  Limit       Result  Detail
================================  ========  ==========  ======  ===========================================================================
Hold buffers, share of cell area  2.41%     <= 10%      ok      2189 instances, 159.6 of 6613.3 um2: 2189 BUFx2_ASAP7_75t_R
SLVT, share of cell instances     5.38%     <= 25%      ok      2138 of 39722 (LVT 34484, RVT 3100)
Starting utilization              56.08%    56% +- 0.5  ok      2_floorplan.odb: (5680.0 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Utilization                       59.03%    -           -       6_final.odb: (6613.3 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
================================  ========  ==========  ======  ===========================================================================

