Release 1.1: spare cells and the findings on release 1.0
=========================================================

Release 1.1 adds spare cells for later metal-only changes and fixes what was found on release 1.0. The RTL is
unchanged (frozen at ``f544cba``). The changes, in commit order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - ``44ca9cf``, ``dcd805b``, ``12aa4f7``
     - spare cells: plan (``doc/plan.rst``, Spare cells; ``flow/spare_plan.tcl``), placement stage
       (``flow/spares.tcl``), scan stitching leaves them out, own check ``make spare-check`` with its self-test,
       fourth review (``doc/design_review.rst``)
   * - ``1bbf47c``
     - shift-mode hold stage margin 6 ps instead of 10 ps, from the estimate error measured on release 1.0
   * - ``9f7c154``
     - early timing models beside the late ones, both compared with nominal flat timing, alone and as a pair
   * - ``bcaf738``
     - the forwarded clock aligned in a pass of its own, from measured cell delays and flavour swaps
   * - ``99316bd``
     - slew passes in the ECO stage at SS and FF
   * - ``7270f6a``
     - the scan flush check counts spare flip-flops apart
   * - ``f54eca2``
     - the mask_clk register kept off both ends of every scan chain
   * - ``091a342``
     - the ECO delays side paths that launch a mask bus bit before its register

Release run
-----------

One command from a new clone, with ``build/`` linked to an empty cache folder, an empty ``HOME``, the thread count
pinned and the locked limits beside the clone where ``signoff lock`` looks for them, so that ``lock`` is judged
too::

   make signoff THREADS=8 SIGNOFF_JOBS=8

The run started on commit ``f54eca2``. Commit ``091a342`` changes ``flow/eco_bus.tcl`` alone; it was pulled into
the clone at 13:46:34, while the shift-mode hold stage ran and before the ECO stage started at 14:11:02. No stage
before the ECO reads that file (the ECO stage's key lists it), so the run is that of ``091a342``.

Verdict: ``SIGNOFF PASS cec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (``lock``
passed), ``OWN CHECKS PASS`` with the spare check, and the hand-off with its read-back checks, model comparisons
and self-test passing, in 96 min. After the run, ``signoff run signoff/cec.toml --release -j 8`` in the clone on
the same build gave ``SIGNOFF PASS cec: 29 passed``, and ``.ci/run`` (``make ci``) from a new clone of
``7246179`` with an empty ``HOME`` passed.

.. list-table:: Stage wall times, in minutes and seconds
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Wall time
   * - synthesis
     - 0:32
   * - floorplan
     - 0:20
   * - power grid
     - 0:52
   * - placement, spares included
     - 2:54
   * - scan chains
     - 0:39
   * - clock trees, with two one-corner reports
     - 6:07
   * - hold, three sessions, with two one-corner reports
     - 3:08
   * - shift-mode hold
     - 2:10
   * - global route, with two one-corner reports
     - 2:50
   * - detailed route
     - 18:07
   * - routed ECO (repair passes 8:11, placement and routing 15:48, reports 2:08)
     - 26:08
   * - final database
     - 1:07
   * - GDS and the two pictures
     - 0:19
   * - sign-off run (-j 8)
     - 10:03
   * - own checks
     - 7:11
   * - hand-off, read-back, model comparison and self-test
     - 13:05
   * - whole run
     - 95:34

Log lines of the run::

   run: start 2026-12-26T13:33:23Z commit f54eca2
   13:33:23 flow: synth.key changed
   13:35:07 flow: place.key changed
   13:35:24 spares: south, 14 groups, largest distance 29.7 um over 14316 points (plan 31.0 um)
   13:35:26 spares: north, 12 groups, largest distance 25.5 um over 10189 points (plan 27.0 um)
   13:35:28 spares: band, 12 groups, largest distance 26.3 um over 6952 points (plan 28.0 um)
   13:35:28 spares: 532 spare cells and 76 ties placed and fixed
   13:38:40 flow: cts.key changed
   13:44:28 report: 4_2_cts func SS, placement estimates, setup WNS 19.9 ps, hold WNS -121.0 ps
   13:47:02 hold: after repair, SS setup WNS 3.7 ps, hold WNS 8.8 ps
   13:50:04 shift: after repair, SS setup WNS 1872.8 ps, hold WNS 12.0 ps
   13:50:05 shift: after repair, FF setup WNS 1931.0 ps, hold WNS 6.0 ps
   13:52:29 report: 5_1_grt func SS, global-route estimates, setup WNS 3.8 ps, hold WNS 4.8 ps
   13:52:55 flow: route.key changed
   14:11:02 flow: eco.key changed
   14:14:26 eco bus: mask_valid: side input _55053_/B 467.3 ps, stage input 453.6 ps at the port, early, 1 delay buffers
   14:14:26 eco bus: mask_clk 1.1 ps ahead of the bus median 529.6 ps
   14:14:26 eco bus: 1 delay cells (BUFx3_ASAP7_75t_R on the clock pin), 2 stage cells swapped, lag left 0.1 ps (predicted -0.0 ps), finest step 2.7 ps
   14:15:11 eco slew func SS: 0 nets within 5% of the slew limit, 0 split
   14:16:03 eco slew func FF: 0 nets within 5% of the slew limit, 0 split
   14:37:09 mode   corner  setup bef  setup aft   hold bef   hold aft
   14:37:09 func   SS           22.9       24.6       -7.6       13.1
   14:37:09 func   FF          251.0      251.2       -6.8        3.8
   14:37:09 shift  SS         1862.1     1862.1       -9.3        3.6
   14:37:09 shift  FF         1919.5     1919.5       -9.5        5.1
   14:37:09 eco: 616 cells added, 0 router markers, 1567 s in all
   14:48:39 SIGNOFF PASS cec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   14:53:45 CLOCK PASS
   14:53:48 CELLS PASS
   14:54:09 SPARES PASS 608 spares in 38 groups as planned
   14:55:10 SCAN PASS
   14:55:20 XPROP PASS
   14:55:50 SYNC LAG PASS 63 runs
   14:55:50 OWN CHECKS PASS
   15:08:57 handoff: SELFTEST PASS
   run: end 2026-12-26T15:08:57Z status 0 after 5734 s

Figures against release 1.0
---------------------------

Release 1.0 is the clean run of ``b49d5bd``; release 1.1 the run above. Times in ps at SS unless named.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit
   * - sign-off verdict
     - PASS, 28 passed (lock N/A in the clone)
     - PASS, 29 passed (lock passed)
     - PASS
   * - setup, func SS / TT / FF
     - +24.7 / +171.0 / +248.0
     - +24.6 / +174.1 / +251.2
     - >= 0
   * - setup, shift SS
     - +1,863.7
     - +1,862.1
     - >= 0
   * - hold, func FF / SS / TT
     - +2.9 / +5.4 / +7.2
     - +3.8 / +13.1 / +8.2
     - >= 0
   * - hold, shift FF / SS / TT
     - +5.1 / +8.1 / +7.8
     - +5.1 / +3.6 / +8.8
     - >= 0
   * - insertion delay, core / bond (latest register)
     - 299.4 / 364.9
     - 302.0 / 389.2
     - 350 / 420
   * - insertion delay at FF, core / bond
     - 207.3 / 227.9
     - 205.8 / 240.6
     - 350 / 420
   * - skew, core / bond / cfg / rd
     - 33.1 / 8.0 / 4.3 / 9.9
     - 41.9 / 5.5 / 3.8 / 7.1
     - 80 (bond 45 by plan)
   * - SRAM clock offsets, early
     - 58.4 to 70.1
     - 28.8 to 71.3
     - 150 (plan 55 to 80)
   * - worst hold into the SRAMs at FF
     - 26.0
     - 5.7 (``u_sch1``)
     - >= 0
   * - divider offset, early / mask_clk register, late
     - 124.1 / 116.5
     - 106.0 / 122.5
     - 150
   * - mask bus launch skew at the ports, SS late / early, FF late / early
     - 37.6 / 37.8 / 35.6 / 32.6
     - 13.0 / 11.4 / 19.5 / 18.8
     - 60
   * - mask bus launch skew at the clock pins and register outputs, SS late
     - 44.4 / 44.0
     - 26.0 / 19.5
     - 60
   * - hold buffers (share of cell area)
     - 2,038 (2.29%)
     - 2,252 (2.49%)
     - 10%
   * - hold buffers by stage: func hold stages / shift stage / routed ECO
     - 1,352 / 628 / 58
     - 1,998 / 174 / 80
     - 
   * - SLVT (share of instances)
     - 2,148 of 38,845 (5.53%)
     - 2,128 of 39,677 (5.36%)
     - 25%
   * - placed standard cells / cell area
     - 38,845 / 6,499.9 um2
     - 39,677 / 6,597.8 um2
     - 
   * - utilization in the fixed outline
     - 58.67%
     - 58.98%
     - 
   * - spare cells (share of placed cells, area)
     - none
     - 608 (1.53%, 82.0 um2, 1.24% of cell area)
     - about 1 to 2%
   * - largest distance to a spare group, south / north / lane band
     - 
     - 30.4 / 25.8 / 26.9 um
     - 31 / 27 / 28 um (plan)
   * - power at TT / clock / leakage
     - 120.6 / 8.92 / 2.45 mW
     - 120.8 / 8.97 / 2.45 mW
     - 
   * - spare leakage at TT
     - 
     - 0.72 uW (0.58% of the standard cells')
     - 
   * - static IR drop, VDD / VSS
     - 1.13% / 0.76%
     - 1.42% / 1.13%
     - 3%
   * - wire length / vias
     - 294,594 um / 381,622
     - 296,373 um / 386,178
     - 
   * - ECO cells
     - 594: 534 bus isolation, 2 mask_clk delay buffers, 58 hold
     - 616: 534 bus isolation, 1 mask_clk delay cell, 1 side-path buffer, 80 hold
     - 
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
     - 
   * - wall time
     - 104.4 min
     - 95.6 min
     - 

Spare cells
-----------

The placement stage put 38 groups of 14 LVT cells and 2 ties (608 instances) by the plan in ``doc/plan.rst``:
14 groups in the south region, 12 in the north band and 12 in the lane band. The spare check on the final
database found every spare of its planned type in its region, fixed, with its supplies connected, every input on
its group's ties (the ties at most 0.41 um from the group centre), every output open, the 76 flip-flops' clock pins
on core_clk leaf nets 10 cells below the clock mux and off the scan chains, and the largest distance from a cell
to the nearest group of its region 30.4 um in the south (at a hold buffer in the west strip), 25.8 um in the north
and 26.9 um in the lane band, against the plan's 31, 27 and 28 um. The cost is 82.0 um2 (1.24% of the cell area),
0.26 points of utilization inside the fixed outline, 0.72 uW of leakage at TT, and a sign-off power 0.17 mW above
release 1.0's (120.8 against 120.6 mW at TT), which includes the spare flip-flops' clock power and the other
changes of the layout; the flip-flops' clock power alone was not measured.

Sign-off flags nothing in the spares: ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``grid``,
``routing``, ``lvs``, ``drc``, ``power`` and ``ir`` pass with no entry for them in ``signoff/cec.toml``, so the
configuration lists none. ``signoff`` does not trace scan chains; the scan flush check counts the 76 spare
flip-flops apart and passes through all 16 chains.

Hold buffers and the shift stage's margin
-----------------------------------------

On the release 1.0 run the shift-mode hold stage inserted 628 hold buffers for its 10 ps margin. Those paths
were measured against sign-off on that run: the routed database before the ECO, extracted as sign-off extracts
it, against the stage's placement estimate, endpoint by endpoint. On the 1,062 register paths within 15 ps at FF
the estimate was 0.4 ps pessimistic at the median, and 5.6 ps or more optimistic on 1% of them (12.3 ps at worst,
one path); of the 622 paths that the stage repaired, 465 would have had 5 ps or more at both corners without the
repair. The margin is now 6 ps (``flow/shift_hold.tcl``), so that the stage covers the estimate's error on 99%
of register paths and the routed ECO, with extracted wires, repairs the rest. On the same input the stage then
inserts 133 buffers. Paths from input ports came out 13 to 20 ps below the estimate at SS, because their budgets
count from a reference register that the SDC picks before routing; no margin of this stage covers them, and the
routed ECO repairs them.

On the release run the shift stage inserted 174 buffers instead of 628, and the routed ECO 80 instead of 58 (22
more, against about 80 more that the measured errors predicted). The functional hold stages inserted 1,998
against 1,352: the first two-corner session found 853 endpoints against 482, with a core tree of 41.9 ps of skew
against 33.1 ps. In all, 2,252 hold buffers (2.49% of the cell area) against 2,038 (2.29%).

Mask bus launch skew
--------------------

The ECO's bus pass used to read the forwarded clock's lag in the same session that isolated the bus stages, while
the isolated nets still had their old wires and side loads, and took 16 ps per BUFx2 where one measures 18.2 ps
at SS. On release 1.0 the lag was 2.3 ps, not 24.7 ps, and the two buffers left ``mask_clk`` the latest port,
37.6 ps of launch skew. The align pass now times the bus afresh, measures each mix of threshold flavours on the
``mask_clk`` stage, combines it with delay cells, and leaves less than half the finest step (2.7 ps). On the
release run it left 0.1 ps of lag at SS (one BUFx3 RVT on the clock pin, the register and port buffer on SLVT),
and the clock report measured 13.0 ps at the ports at SS (late), 11.4 ps (early), 19.5 ps and 18.8 ps at FF.

Timing models
-------------

The hand-off of the release run wrote a late and an early model for each mode at SS, TT and FF, 12 in all, each
with 123 setup, 120 hold and 390 clock-to-output arcs (the functional ones with 6 clock tree arcs, the shift ones
with 2). Every arc of every model, alone and read as a late and early pair, lies within 0.01 ps of nominal flat
timing of the final netlist and SPEF at the same corner (tolerance 1 ps). The early and late clock-to-output
figures differ by more than 1 ps on every output: at most 173.6 ps at SS (``cfg_awready``, whose early and late
paths differ), 25.6 ps on ``mask_data``; at FF 93.3 and 12.4 ps. That is why the early models are shipped.
Read as a pair, the models give the mask bus 8.3 to 14.5 ps less setup slack and 1.4 to 2.8 ps less hold slack
against ``mask_clk`` than flat timing (SS: 1,354.6 against 1,369.1 ps of setup, 469.0 against 471.8 ps of hold),
the clock reconvergence credit that flat timing takes and a model cannot carry. The self-test damaged two late
models and an early one, and read a late model as the early one of a pair; the check failed on each, as it
should (``handoff: SELFTEST PASS``). Every model was written in a session with one corner loaded. Before this
release the comparison covered the late figures only, and the README called the late-only models optimistic
against derated flat timing; the models are nominal, and the top applies its own derates.

Trial run
---------

Before the clean run, the flow from placement to GDS and the sign-off command ran once in a work folder on the
release 1.0 database up to the power grid (same netlist, floorplan and grid), with the spares of an earlier
version of ``flow/spares.tcl`` (centres moved to the medians of their points, supplies left to later stages) and
the shift hold margin of 6 ps; the ECO stage was still that of release 1.0. It found five faults, each fixed in
the scripted stages before the clean run:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - What the trial run showed
     - Cause
     - Fix
   * - ``[WARNING ODB-0383] spare_band_11_oai22x1_0 is marked do not touch and will be skipped in global
       connections``, for every combinational spare and tie, in the routing, ECO and final stages
     - ``global_connect`` skips a dont_touch instance, so 1,216 supply pins of the spares had no net
     - the placement stage connects the supplies before it sets dont_touch (``dcd805b``); the trial's final stage
       connected them by hand so that its sign-off could run
   * - ``fail slew/func/FF: 7 pins over; worst _53926_/B 0.3217 ns (at most 0.32)``, the only failed check
       (``electrical``)
     - a 122-pin rotate select net on one BUFx10: 252 ps at global route, 322 ps at FF extracted, past the global
       route stage's 10% margin
     - slew passes in the ECO stage at SS and FF split every net within 5% of the limit (``99316bd``); on the
       trial's final database they split two nets of 121 and 106 loads
   * - ``SCAN FAIL 76 scan flops on no chain``
     - the scan flush check counted the spare flip-flops
     - spare flops whose scan input a tie drives are counted apart (``7270f6a``)
   * - ``SPARES FAIL placement: in its group: spare_band_07 centre in the south region``
     - a lane band centre moved to the south region's rows, and the cells of a group could take rows of a
       neighbouring region
     - centres stay on sampled free sites of their own region, cells on its rows, and the stage stops when a cell
       leaves its region (``12aa4f7``)
   * - clock-tree cells 25 um from the nearest north group, over the first plan figure of 24 um, in the soft
       blockages at the channel mouths
     - the stage measured only points outside every blockage, but clock and repair buffers stand in the soft ones
     - every row outside the hard blockages is measured, and the plan figures are 31, 27 and 28 um
       (``12aa4f7``)

Apart from the slew check, the trial's sign-off passed: ``structure``, ``equiv``, ``rtl``, ``gatesim``,
``crossings``, ``grid``, ``lvs``, ``drc``, ``power`` and ``ir`` found nothing to flag in the spares, and no entry in
``signoff/cec.toml`` names them. Its static drop on VDD was 2.40% (release 1.0: 1.13%), at a row of clock buffers
and CTS delay buffers just above lane 3's macros (``clkbuf_1_1_0_core_clock``, ``delaybuf_4_core_clk`` and others
at x 140 to 146 um, y 136.9 um).

First clean run, ``7270f6a``
----------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` from a new clone with an empty build folder, an empty ``HOME`` and the
locked limits beside the clone ran to the end in 102.6 min and failed two checks, both on the forwarded clock's
neighbourhood:

.. code-block:: text

   13:29:46 FAIL  clocks       16 of 19 items passed, 282 s
   13:29:46         fail port_skew/func/SS/core_clk: 0.10118 ns (at most 0.05), mask_clk$_DFF_P_/CLK at 0.3873, mean 0.2862; 1 of 145 port registers over
   13:34:52 SIGNOFF FAIL cec (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   13:39:57 CLOCK FAIL func SS mask bus launch skew at the register outputs (min) 61.8 ps > 60 ps

The spare check, the other own checks, the hand-off and both self-tests passed, and ``lock`` passed with the
locked limits beside the clone.

*Port skew.* The chain reorder after the clock tree groups each chain's flops by leaf net, and chain 12 came to
end on the ``mask_clk`` register, whose clock is scheduled about 100 ps after the core mean. In functional mode
``scan_out[12]`` is timed against ``core_clk``, so that register became a port register 101.2 ps from the mean.
The reorder already kept the divider off a chain's end for the same reason; commit ``f54eca2`` gives the
``mask_clk`` register the same treatment, keeps both off the first position as well, and stops the stage if a
chain still ends on either.

*Launch skew.* ``mask_valid``'s output gate also takes the idle flag ``u_bond.bus_idle``, a core register whose
clock leads the bond tree. In the early analysis at SS that path reached the port 48.5 ps before the
bond-launched one, the clock report took the idle flag as the bit's register, and the spread at the register
outputs came to 61.8 ps (at the ports 56.8 ps). Commit ``091a342`` makes the ECO's align pass put delay buffers
on such a side input until it arrives at least 10 ps after the stage path. On this run's routed database that took
4 buffers (472.7 ps against 455.2 ps at the port, early, SS).

Neither fault involves a spare cell. This run's own figures are in the table of ``runs/index.rst``.

What failed or was not checked
------------------------------

- The SRAM clock offsets came out 28.8 to 71.3 ps early at SS: ``u_sch1`` (28.8 ps) and the two lane 0 recipe
  banks (40.9 ps) are under the plan's 55 to 80 ps window. Hold into ``u_sch1`` at FF is 5.7 ps, the smallest of
  the macros (release 1.0: 26.0 ps at worst). Sign-off's hold check passes; the window is the plan's, not a
  requirement, and the steps that build the trees were not changed in this release.
- The core tree's skew rose from 33.1 to 41.9 ps at SS (limit 80), and the functional hold stages inserted 1,998
  buffers against 1,352.
- The spare flip-flops' clock power was not measured apart from the design's.
- ``runs/signoff.csv`` was not renewed: the release run's ``record`` check passed within 2% of the release 1.0
  figures, and the command refuses ``--record`` together with ``--release``.
- The trial run's static drop of 2.40% on VDD at a row of clock buffers was not analysed further; the release run
  measured 1.42%.
- ``make own-checks-selftest`` on the release run's build, after the run: ``OWN CHECKS SELFTEST PASS``, each of
  the six checks failing on its damaged copy (the spare check on a missing, an unfixed and moved, an open-input and
  a loaded-output spare).
