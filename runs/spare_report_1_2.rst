Spare cells
===========

The spare report of the release 1.2 run of commit 7cb6017 (runs/release_1_2.rst), written by scripts/spare_check.tcl (make spare-check) and copied here from build/reports/spare_report.rst.

Database build/metal_eco/6_final.odb, checked against flow/spare_plan.tcl and against the metal-only patch eco/group_drops.eco. Leakage is OpenSTA's at TT from the kit's TT Liberty files.

Checks
------

=============================  ======  ======================================================================================================================================================
Item                           Result  Detail
=============================  ======  ======================================================================================================================================================
count by type and region       ok      608 of 608 planned: south 224, north 192, band 192
placement: master, core, row   ok      608 spares checked
placement: fixed               ok      status FIRM or LOCKED
placement: in its group        ok      largest 1.19 um from its group centre (spare_north_07_xnor2x1_0), limit 5.0 um
supply pins                    ok      1216 VDD and VSS pins on the supply nets
used spares                    ok      6 spares of eco/group_drops.eco, 17 patched pins on their nets, 6 new nets with one driver and a load; moved loads group_drop_n: _53720_/A, _53838_/A1
dont_touch                     ok      on combinational spares, ties and tie nets; 76 flip-flops carry it
inputs tied                    ok      1243 inputs on their group's ties; ties at most 0.41 um from the group centre (spare_north_07_tie_1), limit 5.0 um
flip-flop clocks               ok      76 CLK pins behind u_core_clkmux.u_mux through 10 buffers or inverters; leaf nets 76 CLOCK
outputs open                   ok      526 outputs without a load
off the scan chains            ok      76 flip-flops with SI and SE tied; QN open on 74 unused ones, on its patch net on 2 used ones
distance to the nearest group  ok      south 30.40 um (plan 31.0), north 25.76 um (plan 27.0), band 26.89 um (plan 28.0)
cost                           ok      608 spares, 82.00 um2, utilization 58.98% with, 58.72% without, leakage 0.7205 uW
=============================  ======  ======================================================================================================================================================

The spare flip-flops are off the scan chains because SI and SE are tied, which the item on inputs shows. An unused one's QN is open; a used one's QN drives the functional net that the patch names.

Used spares
-----------

The spares that the patch connects, with every signal pin and its net. A patched pin shows the patch's name of its net, and the database's name in parentheses where they differ; the other inputs stay on their group's tie nets.

========================  ==============  ===================  =========================================================================================================================
Spare                     Group           Master               Pins and nets
========================  ==============  ===================  =========================================================================================================================
spare_south_09_invx2_0    spare_south_09  INVx2_ASAP7_75t_L    A drop_next (_12964_), Y drop_next_n
spare_south_09_nand2x1_0  spare_south_09  NAND2x1_ASAP7_75t_L  A reset_n (net2927), B swap_n (net3227), Y seen_clear
spare_south_09_aoi22x1_0  spare_south_09  AOI22x1_ASAP7_75t_L  A1 seen_clear, A2 seen_clear, B1 drop_seen_n, B2 drop_next_n, Y drop_seen_next
spare_south_09_sdfhx1_0   spare_south_09  SDFHx1_ASAP7_75t_L   CLK clknet_leaf_370_core_clock_regs, QN drop_seen_n, D drop_seen_next, SE spare_south_09_low_1, SI spare_south_09_low_1
spare_south_09_ao22x1_0   spare_south_09  AO22x1_ASAP7_75t_L   A1 drop_next (_12964_), A2 drop_seen_n, B1 spare_south_09_low_1, B2 spare_south_09_low_1, Y group_drop_next
spare_south_09_sdfhx1_1   spare_south_09  SDFHx1_ASAP7_75t_L   CLK clknet_leaf_376_core_clock_regs, QN group_drop_n, D group_drop_next, SE spare_south_09_low_1, SI spare_south_09_low_1
========================  ==============  ===================  =========================================================================================================================

Loads moved by the patch, outside the spares: group_drop_n: _53720_/A, _53838_/A1.

Spares by type and region
-------------------------

=======  ===================  =========  ========  ========  ========
Type     Master               Per group  south     north     band
=======  ===================  =========  ========  ========  ========
invx2    INVx2_ASAP7_75t_L    2          28 of 28  24 of 24  24 of 24
bufx4    BUFx4_ASAP7_75t_L    1          14 of 14  12 of 12  12 of 12
nand2x1  NAND2x1_ASAP7_75t_L  2          28 of 28  24 of 24  24 of 24
nor2x1   NOR2x1_ASAP7_75t_L   2          28 of 28  24 of 24  24 of 24
xor2x1   XOR2x1_ASAP7_75t_L   1          14 of 14  12 of 12  12 of 12
xnor2x1  XNOR2x1_ASAP7_75t_L  1          14 of 14  12 of 12  12 of 12
ao22x1   AO22x1_ASAP7_75t_L   1          14 of 14  12 of 12  12 of 12
aoi22x1  AOI22x1_ASAP7_75t_L  1          14 of 14  12 of 12  12 of 12
oai22x1  OAI22x1_ASAP7_75t_L  1          14 of 14  12 of 12  12 of 12
sdfhx1   SDFHx1_ASAP7_75t_L   2          28 of 28  24 of 24  24 of 24
tie      TIELOx1_ASAP7_75t_L  2          28 of 28  24 of 24  24 of 24
=======  ===================  =========  ========  ========  ========

Used and unused spares by region. Spare cells are counted without the ties, which stay in every group.

======  ======  ===========  ====  ======  ====  ==============
Region  Groups  Spare cells  Used  Unused  Ties  Used groups
======  ======  ===========  ====  ======  ====  ==============
south   14      196          6     190     28    spare_south_09
north   12      168          0     168     24    -
band    12      168          0     168     24    -
======  ======  ===========  ====  ======  ====  ==============

Distance to the nearest group
-----------------------------

The largest Manhattan distance from the centre of a standard cell of the region (no spare, tap, fill, decap or macro) to the centre of the nearest group of that region. A group's centre is the median of its cells' centres.

======  ======  =====  ===========  =======  ======  ======================================================================  ==============
Region  Groups  Cells  Distance um  Plan um  Result  Reached at                                                              Nearest group
======  ======  =====  ===========  =======  ======  ======================================================================  ==============
south   14      15215  30.40        31.0     ok      hold6412 at (2.40, 47.38) um                                            spare_south_05
north   12      13707  25.76        27.0     ok      _32013_ at (112.67, 164.56) um                                          spare_north_05
band    12      10147  26.89        28.0     ok      lane3_u_lane_u_dict_u_macro_clock_buffer_trim_2 at (164.84, 134.87) um  spare_band_04
======  ======  =====  ===========  =======  ======  ======================================================================  ==============

Distance to the nearest unused spare
------------------------------------

The same distance, measured only to the groups that still hold an unused cell of the type, for the next change. Types held by the same groups share a row; the ties are left out. These figures are not judged: the plan's figure is for every group.

======  ================================================================================  ======  ===========  ======================================================================  ==============
Region  Types                                                                             Groups  Distance um  Reached at                                                              Nearest group
======  ================================================================================  ======  ===========  ======================================================================  ==============
south   invx2, bufx4, nand2x1, nor2x1, xor2x1, xnor2x1, oai22x1                           14      30.40        hold6412 at (2.40, 47.38) um                                            spare_south_05
south   ao22x1, aoi22x1, sdfhx1                                                           13      42.39        _49880_ at (107.68, 46.84) um                                           spare_south_03
north   invx2, bufx4, nand2x1, nor2x1, xor2x1, xnor2x1, ao22x1, aoi22x1, oai22x1, sdfhx1  12      25.76        _32013_ at (112.67, 164.56) um                                          spare_north_05
band    invx2, bufx4, nand2x1, nor2x1, xor2x1, xnor2x1, ao22x1, aoi22x1, oai22x1, sdfhx1  12      26.89        lane3_u_lane_u_dict_u_macro_clock_buffer_trim_2 at (164.84, 134.87) um  spare_band_04
======  ================================================================================  ======  ===========  ======================================================================  ==============

Cost
----

===============================  =========  =========================================================================================
Figure                           Value      Detail
===============================  =========  =========================================================================================
Spare instances                  608        1.53% of 39677 placed standard cells
Spare cell area                  82.00 um2  1.24% of 6597.8 um2 of standard cells
Core utilization with spares     58.98%     (6597.8 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Core utilization without spares  58.72%     0.26 points for the spares
Spare leakage at TT              0.7205 uW  0.58% of the standard cells' 123.241 uW, 0.029% of the design's 2443.4 uW with the macros
===============================  =========  =========================================================================================

