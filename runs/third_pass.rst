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
