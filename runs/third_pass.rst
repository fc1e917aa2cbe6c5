Third pass: clock schedule, mask bus launch and hold by corner
===============================================================

The own checks, run for the first time on the routed database of the second pass (``routed_gds.rst``) with
sign-off's parasitics, failed in ways that the flow's reports had not shown::

   CLOCK FAIL shift SS scan_clk (core tree) skew 225.7 ps > 80 ps; shift FF scan_clk (core tree) skew 140.9 ps
   > 80 ps; func SS u_bond.u_clkdiv.bond_register$_DFF_P_/CLK offset 198.4 ps > 150 ps and 5 more
   SCAN FAIL 1 chains fail the netlist trace (1 problems)

The divider register led the core register mean by 198.4 ps (limit 150), the mask bus launched over 82.9 ps at
the register outputs and 119.6 ps at the ports (limit 60), and the scan flush test could not read the flow's
chain list (its header line had changed to ``chain N scan_in[N] scan_out[N] LENGTH``; the parser now fails on
any line that it does not read). Sign-off's crossings check also flagged ``tag_data[33]`` (``rd_clk``) to
``scan_out[15]``: the last chain holds the ``rd_clk`` registers, and its ports were timed on ``core_clk``.
DRC, LVS, gate-level simulation, equivalence and the RTL match passed on that database (``signoff run --only
drc,lvs`` and ``--only gatesim,equiv,rtl,structure,crossings,size``).

Changes
-------

This pass made these changes, each from a report of the second pass or of the runs below:

================================  ==============================================================================
Change                            Reason
================================  ==============================================================================
stacked macros 43.2 um apart      8 M4 spacing markers at the upper macros' lowest pins (``floorplan.tcl``)
mask bus stages under the pins    launch skew at the ports; ``mask_valid``'s register stood 13 um from its pin
                                  (``place.tcl``)
SLVT clock buffers and muxes      insertion delay over 350 and 420 ps (``cts.tcl``)
far sinks moved to a near leaf    one bond register 80 um from its leaf buffer, 93.9 ps of clock slew
gated branches balanced           gated group means spread over 85 ps after the tree builder
divider offset capped             198.4 ps lead, over the 150 ps offset limit
``mask_clk`` register scheduled   the forwarded clock left 90 ps ahead of the bus (review T1)
hold by corner                    both corners in one session pad core-to-bond paths for a miss that one corner
                                  does not have (``cts_hold.tcl``)
scan clock balance in shift       bond and rd trees 100 to 140 ps ahead of the core tree on ``scan_clk``
                                  (``shift_hold.tcl``)
``scan_out[15]`` on ``rd_clk``    crossing from ``rd_clk`` to a port timed on ``core_clk``
================================  ==============================================================================

Runs that were stopped
----------------------

Two runs were stopped after the clock tree stage, before detailed routing, because their trees were already
out of bounds (placement parasitics, late arrivals at SS, in ps):

=============================  =========  ========  =====  ============  ==============
Run                            Core mean  Core max  Skew   Bond max      Hold buffers
=============================  =========  ========  =====  ============  ==============
SLVT gates, FF-only repair     319.5      365.7     90.6   441.5         3,004
LVT gates, both corners first  319.5      373.7     94.9   420.9         2,808
gated branches balanced        321.8      349.2     42.8   420.9         1,822
=============================  =========  ========  =====  ============  ==============

In the first, hold was repaired with the fast corner loaded alone before the slow one; 3,004 hold buffers broke
setup at SS to -53.2 ps, since that session cannot see the slow corner. The order is now both corners first,
with the paths to and from ``bond_clk`` and ``mask_clk`` left out, then each corner alone for those paths,
which have most of a bond period of setup slack. The skew of 90 ps in both came from the gated branches: the
means of the 45 clock gates' register groups spread from 282 to 368 ps. Moving each late gate up one level of
the tree and delaying each early one took the spread to 15.8 ps in four rounds.

Routed database and ECO
-----------------------

The run with the balanced tree went on through routing with::

   make gds final THREADS=8

and the stages after placement took (``build/cec/logs``): clock trees about 6 min, the three hold sessions about
7 min, shift hold 2 min, global route 4 min, detailed route 18 min (no marker left), ECO 31 min. At global route
the core tree reached 357.5 ps at SS (the flow's late estimate), 40.4 ps of skew; the bond tree 427.8 ps,
6.7 ps of skew.

Before the ECO, sign-off's timing and layout groups on this routed database (``signoff run --only timing,layout
-D final=...``) passed routing, clocks (clock-pin slew 33.6 ps at TT), electrical, power and IR, and missed hold
on ten endpoints by up to 14.5 ps::

   fail hold/func/SS: -0.007874 ns (at least 0), scan_in[14] to u_rst_cfg.stages[0]$_DFF_P_/SI
   fail hold/shift/SS: -0.014458 ns (at least 0), scan_in[14] to u_rst_cfg.stages[0]$_DFF_P_/SI; 2 of 20357 endpoints miss
   fail hold/shift/FF: -0.002795 ns (at least 0), lane[3].u_rowbuf.shift_half[473]$_DFF_P_/QN to
        lane[3].u_lane.dictionary_word[41]$_DFF_P_/SI; 5 of 20357 endpoints miss

and the clock report found the mask bus spread over 121.0 ps at the ports. Each bit's register and inverter
also drove a scan input and the enable's feedback gate, up to 36 um away (``mask_data[169]``: 89.3 ps clock to
output into 5.2 fF and 65.2 ps through its inverter into 8.0 fF, against 66.3 and 19.6 ps for ``mask_data[20]``),
and ``mask_valid`` passed one gate more.

The ECO stage (``flow/eco.tcl`` with ``flow/eco_bus.tcl``) first isolated the 534 stage nets that had other
loads, put the ``mask_valid`` stage on SLVT and added one delay buffer at the ``mask_clk`` register, then
repaired hold in four sessions, one mode and corner each (``build/cec/logs/5_3_eco.log``)::

   eco bus: before: data 503.6 to 622.4 ps (mean 532.4), mask_clk 501.4 ps, spread 121.0 ps
   eco bus: 534 stage nets isolated
   eco repair func SS: 5 cells added, 10 nets changed, 5 wires destroyed
   eco repair func FF: 68 cells added, 135 nets changed, 67 wires destroyed
   eco repair shift SS: 2 cells added, 4 nets changed, 2 wires destroyed
   eco repair shift FF: 1 cells added, 2 nets changed, 1 wires destroyed
   eco: route attempt 1 stopped at lane\[0\].u_rowbuf.g_fill\[2\].stored\[40\]$_DFF_P_/SE (DRT-1231); net net3596 is routed again
   eco: 611 cells added, 0 router markers, 1840 s in all

The first routing attempt of the ECO stopped with ``DRT-1231`` on a scan enable pin of an untouched register
beside new cells; the stage now destroys that net's wires and routes again, and the second attempt ended with
no violation.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` wrote ``runs/signoff.csv``; every check passed and only the pending rows
of the earlier misses failed, as covering nothing. With those rows removed, ``make signoff`` gave::

   SIGNOFF PASS cec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ========================  ==========================
Figure                             Second pass (routed_gds)  This pass
=================================  ========================  ==========================
Setup, func SS                     +41.1 ps                  +28.3 ps
Hold, worst                        -11.1 ps (shift SS)       +4.0 ps (func FF)
Output hold, worst                 -9.5 ps (shift FF)        +25.5 ps (shift FF)
core_clk insertion, SS             338.5 ps                  290.0 ps
bond_clk insertion, SS             411.3 ps                  363.6 ps
core / bond skew, SS               44.2 / 37.8 ps            28.3 / 6.8 ps
divider offset                     198.4 ps early            113.3 ps early
mask bus launch skew, ports, SS    119.6 ps (data only)      20.4 ps (forwarded clock included)
Clock-pin slew at TT               93.9 ps                   33.6 ps
Router markers                     8                         0
Hold buffers                       5.62% of cell area        2.25%
SLVT                               0.56% of instances        5.47%
Cell area (no fill, decap, taps)   6,685.0 um2               6,495.8 um2
Power at TT, workload              119.1 mW                  120.6 mW
=================================  ========================  ==========================

The insertion, skew, offset and launch figures of both columns come from ``scripts/clock_report.tcl`` with
sign-off's parasitics (the midpoint of early and late arrivals); this pass's report, with the table of every
scheduled offset and its slack at SS and FF, is ``runs/clock_report.rst``, and the cell shares are in
``runs/cell_shares.rst``. The own checks passed on the final database
(``OWN CHECKS PASS``: clock report, cell shares, scan flush through all 16 chains, four-state check), and each
fails on its damaged copy (``make own-checks-selftest``). Paths through the SRAMs rest on the kit's
typical-only view and are estimates.

What stays short of the plan
----------------------------

- The SRAM clock pins lead the core register mean by 11 to 62 ps at SS (plan: 60 to 80 ps). The offset limit
  of 150 ps holds, and the paths into and out of the macros meet timing, with at least 5.2 ps of hold at FF at
  the macro inputs (offset table of the clock report).
- The cfg tree's mean lies 17.0 ps after the core mean at SS.
