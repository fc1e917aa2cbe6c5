Placement at COLS = 640
=======================

This run took the RTL of commit ``f544cba`` (``COLS = 640``, the bus idle gate timed by its multicycle
exception) through synthesis, floorplan, power grid and placement, with::

   make place place-check BUILD=build/p640 THREADS=3

Clocks are ideal and parasitics are placement estimates, so the slacks are not sign-off figures. The macros'
timing rests on their typical-only view, derated 10% by the SDC; every figure that involves them is an
estimate.

Why this run
------------

The first placement (``first_placement.rst``, ``COLS = 512``) had 35,728 instances before the clock tree and
hold repair. ``COLS = 640`` adds about 1,040 flip-flops and 2,300 synthesized cells and comes nearest the
planned 50,000 placed instances once the tree and hold buffers are in, so the design uses it. A first
placement at 640 showed ``mask_clk`` setup at -751 ps on one endpoint: the new idle gate of ``mask_valid``
(a core register) was timed at one core cycle against ``mask_clk``, although it changes only on launch edges.
The gate now has the bond registers' relation through a multicycle exception, checked by the assertion
``bus_idle_on_launch``; this run shows the result.

Figures
-------

============================================  ==========================================
Synthesized cells, macros included            33,390 (``build/p640/reports/synth_stat.txt``)
Flip-flops swapped to scan flops              9,525
Standard cells / taps / macros                5,654.4 / 155.9 / 11,938.1 um2
Core                                          194.994 x 162.540 um (31,694.3 um2), 1.2:1
Die                                           199.314 x 166.860 um
Utilization at the floorplan                  56.00%
Width rule                                    181.76 + 2 x 2.0 = 185.76 um within 194.99 um
South region / lane band / north band         47.52 / 84.00 / 31.02 um
Placed instances                              38,146 (32,783 standard cells)
Utilization after placement                   55.97%
============================================  ==========================================

Setup at SS, ``func`` mode (``build/p640/logs/4_place.log``):

=============  ==========  ========
Clock          WNS (ps)    TNS (ps)
=============  ==========  ========
core_clk       91.3        0.0
cfg_clk        413.9       0.0
bond_clk       449.3       0.0
mask_clk       1215.1      0.0
rd_clk         861.5       0.0
=============  ==========  ========

The worst ``core_clk`` path runs from ``ms_tvalid`` (450 ps input delay) through the loader's accept logic and
two placement buffers (fanout 38 and 23) to the write staging register ``lane[0].u_lane.wr_addr[0]``: the
write bus leaves the loader unregistered and fans out to all four lanes. In ``shift`` mode the worst setup
slack at SS is +1,875.8 ps (``rst_rd_n`` into its synchronizer) and +7,409.6 ps between registers
(``report_checks`` with ``constraints/cec_shift.sdc`` on the same database); there is no setup miss.

Not checked here: hold, the clock tree, routing and anything with extracted parasitics.
