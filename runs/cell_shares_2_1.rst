.. Copy of build/reports/cell_shares.rst of release 2.1's release run (commit 79f93d5); written by scripts/cell_shares.tcl

Cell shares and utilization
===========================

Database build/cec/6_final.odb; starting utilization from build/cec/2_floorplan.odb. Hold buffers are the instances named hold[0-9]*. Cells exclude taps, fill, decaps and macros.

================================  ========  ===========================================  ======  =============================================================================================================================================================================================================================
Figure                            Measured  Limit                                        Result  Detail
================================  ========  ===========================================  ======  =============================================================================================================================================================================================================================
Hold buffers, share of cell area  3.76%     <= 10%                                       ok      3373 instances, 245.9 of 6537.1 um2: 3373 BUFx2_ASAP7_75t_R
SLVT, share of cell instances     5.48%     <= 25%                                       ok      2132 of 38936 (LVT 32542, RVT 4262)
Starting utilization              55.48%    56% at freeze, outline 194.994 x 162.540 um  ok      2_floorplan.odb: (5489.5 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Utilization                       58.79%    -                                            -       6_final.odb: (6537.1 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Clock gates (macro, register)     18, 60    -                                            -       12.6 and 15.7 um2 (0.43% of cell area): 4 macro ICGx6p67DC_ASAP7_75t_L, 3 macro ICGx8DC_ASAP7_75t_SL, 60 register ICGx1_ASAP7_75t_L, 2 macro ICGx4DC_ASAP7_75t_L, 5 macro ICGx5p33DC_ASAP7_75t_L, 4 macro ICGx8DC_ASAP7_75t_L
================================  ========  ===========================================  ======  =============================================================================================================================================================================================================================

