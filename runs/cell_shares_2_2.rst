.. Copy of build/reports/cell_shares.rst of release 2.2's run of commit 1a09384; written by scripts/cell_shares.tcl

Cell shares and utilization
===========================

Database build/cec/6_final.odb; starting utilization from build/cec/2_floorplan.odb. Hold buffers are the instances named hold[0-9]*. Cells exclude taps, fill, decaps and macros.

================================  ========  ===========================================  ======  ===============================================================================================================================================================================================
Figure                            Measured  Limit                                        Result  Detail
================================  ========  ===========================================  ======  ===============================================================================================================================================================================================
Hold buffers, share of cell area  3.68%     <= 10%                                       ok      3326 instances, 242.5 of 6596.4 um2: 3326 BUFx2_ASAP7_75t_R
SLVT, share of cell instances     5.09%     <= 25%                                       ok      2095 of 41196 (LVT 34902, RVT 4199)
Starting utilization              55.68%    56% at freeze, outline 194.994 x 162.540 um  ok      2_floorplan.odb: (5553.2 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Utilization                       58.97%    -                                            -       6_final.odb: (6596.4 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Clock gates (macro, register)     18, 60    -                                            -       12.6 and 15.7 um2 (0.43% of cell area): 8 macro ICGx4DC_ASAP7_75t_L, 60 register ICGx1_ASAP7_75t_L, 2 macro ICGx6p67DC_ASAP7_75t_L, 6 macro ICGx5p33DC_ASAP7_75t_L, 2 macro ICGx8DC_ASAP7_75t_L
================================  ========  ===========================================  ======  ===============================================================================================================================================================================================

