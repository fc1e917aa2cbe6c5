First routed database, judged by the sign-off command
=====================================================

The flow's first pass through scan stitching, clock tree, global and detailed routing produced
``build/cec/5_2_route.odb`` at 19:38 from the working tree between commits ``7d6fd9f`` and ``f544cba``
(``COLS = 640``). It was judged, before fill and GDS, with::

   signoff run signoff/cec.toml --only timing,layout -D final=<copy of 5_2_route> --out build/signoff/trial-tl
   signoff run signoff/cec.toml --only structure,crossings -D final=<copy of 5_2_route> --out build/signoff/trial-logic

The copy differs from the database only in the names of ten ``cfg_clk`` delay nets, which had the names of
their cells and stopped the netlist reader (``Cannot add cell `\cfg_clk_delay_0' because a signal with the same
name was already created``). ``flow/cts.tcl`` now names them apart. The macros' timing rests on their
typical-only view, so every figure that touches them is an estimate.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - func
     - shift
   * - setup slack SS / TT / FF (ps)
     - +32.4 / +181.5 / +260.6
     - +1,869.7 / +1,905.6 / +1,925.3
   * - hold slack SS / TT / FF (ps)
     - +0.6 / +0.2 / -1.3
     - -94.9 / -83.8 / -79.4

Other figures: 40,177 placed cells of 6,603.9 um2 (fill, decap and taps aside), utilization 59.0%, wire
length 287,474 um, 383,917 vias, power 119.1 mW at TT on the workload (macros 101.9 mW of it), static IR
drop 4.5 mV (0.64%).

Passed: placement, grid, parasitics, corners, macros, power, ir, exceptions, sdc, and (with the crossing
entries and port allowances now in ``signoff/cec.toml``) structure and crossings.

Failed, and what follows:

- ``slack``: in ``shift`` mode 40 hold misses, worst -94.9 ps at SS, all on the tag FIFO's Gray pointer
  synchronizers and the ``tag_data`` outputs. In shift mode both sides of the FIFO run on ``scan_clk`` through
  different clock muxes and trees, and the flow repairs hold only in ``func`` mode. In ``func`` mode five
  fill-to-shift row buffer paths miss hold by at most 1.3 ps at FF.
- ``clocks``: the divider register ``u_bond.u_clkdiv.bond_register`` sees a 159 ps clock slew at TT (limit
  60 ps); it hangs on the core clock mux output without a tree buffer.
- ``electrical``: 13 pins at FF exceed their 320 ps slew limit by at most 4.7 ps.
- ``routing``: 8 M4 spacing markers at the read-data pins of the ``u_rcp0`` and ``u_rcp2`` macros of every lane,
  which the detailed router left after its last iteration.
- ``constrained``: ``scan_in`` and ``scan_out`` had no port delays in ``func`` mode; the SDC now gives them the mask
  stream's budget.

Not run on this database: drc, lvs, gatesim, equiv, rtl (they need the final database and GDS).
