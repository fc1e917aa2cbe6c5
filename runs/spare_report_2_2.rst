.. Copy of build/reports/spare_report.rst of release 2.2's run of commit 1a09384; written by scripts/spare_check.tcl

Spare cells
===========

Database build/cec/6_final.odb, checked against flow/spare_plan.tcl with no metal-only patch, so every spare is checked as unused. Leakage is OpenSTA's at TT from the kit's TT Liberty files.

Checks
------

=============================  ======  ==================================================================================================================
Item                           Result  Detail
=============================  ======  ==================================================================================================================
count by type and region       ok      608 of 608 planned: south 224, north 192, band 192
placement: master, core, row   ok      608 spares checked
placement: fixed               ok      status FIRM or LOCKED
placement: in its group        ok      largest 1.22 um from its group centre (spare_south_02_xnor2x1_0), limit 5.0 um
supply pins                    ok      1216 VDD and VSS pins on the supply nets
used spares                    ok      no patch; every spare is checked as unused
dont_touch                     ok      on combinational spares, ties and tie nets; 0 flip-flops carry it
inputs tied                    ok      1254 inputs on their group's ties; ties at most 0.43 um from the group centre (spare_south_02_tie_1), limit 5.0 um
flip-flop clocks               ok      76 CLK pins behind u_core_clkmux.u_mux through 11 buffers or inverters; leaf nets 76 CLOCK
outputs open                   ok      532 outputs without a load
off the scan chains            ok      76 flip-flops with SI and SE tied; QN open on 76 unused ones, on its patch net on 0 used ones
distance to the nearest group  ok      south 25.79 um (plan 31.0), north 25.92 um (plan 27.0), band 26.41 um (plan 28.0)
cost                           ok      608 spares, 82.00 um2, utilization 58.97% with, 58.71% without, leakage 0.7208 uW
=============================  ======  ==================================================================================================================

The spare flip-flops are off the scan chains because SI and SE are tied, which the item on inputs shows. An unused one's QN is open; a used one's QN drives the functional net that the patch names.

Used spares
-----------

None: no patch was given.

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

======  ======  ===========  ====  ======  ====  ===========
Region  Groups  Spare cells  Used  Unused  Ties  Used groups
======  ======  ===========  ====  ======  ====  ===========
south   14      196          0     196     28    -
north   12      168          0     168     24    -
band    12      168          0     168     24    -
======  ======  ===========  ====  ======  ====  ===========

Distance to the nearest group
-----------------------------

The largest Manhattan distance from the centre of a standard cell of the region (no spare, tap, fill, decap or macro) to the centre of the nearest group of that region. A group's centre is the median of its cells' centres.

======  ======  =====  ===========  =======  ======  ================================  ==============
Region  Groups  Cells  Distance um  Plan um  Result  Reached at                        Nearest group
======  ======  =====  ===========  =======  ======  ================================  ==============
south   14      14488  25.79        31.0     ok      _46950_ at (12.69, 46.58) um      spare_south_03
north   12      15661  25.92        27.0     ok      output275 at (152.96, 164.56) um  spare_north_05
band    12      10439  26.41        28.0     ok      _39222_ at (74.01, 134.32) um     spare_band_07
======  ======  =====  ===========  =======  ======  ================================  ==============

Distance to the nearest unused spare
------------------------------------

The same distance, measured only to the groups that still hold an unused cell of the type, for the next change. Types held by the same groups share a row; the ties are left out. These figures are not judged: the plan's figure is for every group.

======  ================================================================================  ======  ===========  ================================  ==============
Region  Types                                                                             Groups  Distance um  Reached at                        Nearest group
======  ================================================================================  ======  ===========  ================================  ==============
south   invx2, bufx4, nand2x1, nor2x1, xor2x1, xnor2x1, ao22x1, aoi22x1, oai22x1, sdfhx1  14      25.79        _46950_ at (12.69, 46.58) um      spare_south_03
north   invx2, bufx4, nand2x1, nor2x1, xor2x1, xnor2x1, ao22x1, aoi22x1, oai22x1, sdfhx1  12      25.92        output275 at (152.96, 164.56) um  spare_north_05
band    invx2, bufx4, nand2x1, nor2x1, xor2x1, xnor2x1, ao22x1, aoi22x1, oai22x1, sdfhx1  12      26.41        _39222_ at (74.01, 134.32) um     spare_band_07
======  ================================================================================  ======  ===========  ================================  ==============

Cost
----

===============================  =========  =========================================================================================
Figure                           Value      Detail
===============================  =========  =========================================================================================
Spare instances                  608        1.48% of 41196 placed standard cells
Spare cell area                  82.00 um2  1.24% of 6596.4 um2 of standard cells
Core utilization with spares     58.97%     (6596.4 cells + 156.4 taps + 11938.1 macros) / 31694.3 um2
Core utilization without spares  58.71%     0.26 points for the spares
Spare leakage at TT              0.7208 uW  0.54% of the standard cells' 132.995 uW, 0.029% of the design's 2453.2 uW with the macros
===============================  =========  =========================================================================================

