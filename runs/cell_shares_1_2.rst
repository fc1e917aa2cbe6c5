Cell shares and utilization
===========================

The cell shares of the release 1.2 run of commit 7cb6017 (runs/release_1_2.rst), written by scripts/cell_shares.tcl (make cell-shares) and copied here from build/reports/cell_shares.rst.

Database build/metal_eco/6_final.odb; starting utilization from build/base_1_1/build/cec/2_floorplan.odb. Hold buffers are the instances named hold[0-9]*. Cells exclude taps, fill, decaps and macros.

================================  ========  ==========  ======  ===========================================================================
Figure                            Measured  Limit       Result  Detail
================================  ========  ==========  ======  ===========================================================================
Hold buffers, share of cell area  2.49%     <= 10%      ok      2252 instances, 164.2 of 6597.8 um2: 2252 BUFx2_ASAP7_75t_R
SLVT, share of cell instances     5.36%     <= 25%      ok      2128 of 39677 (LVT 34369, RVT 3180)
Starting utilization              56.00%    56% +- 0.5  ok      2_floorplan.odb: (5654.4 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Utilization                       58.98%    -           -       6_final.odb: (6597.8 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
================================  ========  ==========  ======  ===========================================================================

