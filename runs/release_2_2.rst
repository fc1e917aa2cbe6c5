Release 2.2 run: release 2.1's port faults mended in one layout
===============================================================

Release 2.2 mends five faults that release 2.1 (``c657d3a``) showed at its ports and in its clock report, with
the same function, outline, macros, levels (``cec``, ``cec_1200``), modes and locked limits. The RTL changes
add and change registers, so no metal-only change on release 2.1's database could carry them, and that database
was not kept: the layout is a new run from the RTL. This record gives the changes with the tests that found
them, the runs, and the figures against release 2.1.

Changes, each with its test
---------------------------

RTL (each test fails on release 2.1's RTL and passes on release 2.2's; each is in ``make ci`` and the own checks,
with a self-test case that puts the fault back):

- ``7d87b62``: the store writes' staging enables (``cec_lane`` ``stage_dictionary_we`` and ``stage_recipe_we``,
  ``cec_schedule`` ``stage_valid``) have no reset of their own. A core reset had dropped the writes of the last
  two beats accepted before it and a fill's last entry. ``make reset-writes``: 27 of 41 cases fail at each period
  on release 2.1's RTL, 41 of 41 pass.
- ``02ffe29``: the divider's ``reset_held`` needs all ten samples of its age in reset, so a second reset within
  ten cycles of a release finishes the ``mask_clk`` high phase. ``make mask-clk-reset``: one-cycle high phases at
  gaps of 1, 5 and 9 cycles on release 2.1's RTL; 4,171 high phases of two cycles over gaps of 1 to 40.
- ``b3a5a98``: the sequencer keeps entry 0 in ``SUBFRAME`` while a ``tg_sof`` waits for the read of entry 0.
  ``make subframe-entry``: 12 of 32 trials read 0x8700 on release 2.1's RTL, 352 reads of 0x0000 after.
- ``06c658b``: the SRAM wrappers' ``access_has_edge`` excuses a high phase that ends with ``test_mode`` at 1.
  ``make scan-entry``: the assertion fired in lane 3's three recipe banks on release 2.1's RTL; the self-test
  also drops the read edges of both wrappers and sees the mended property fire in every bank kind.

Documents (``f123ea8``, ``b750a1c``): the interface's open cases settled, and the longest tag FIFO reset
handshake after the later reset.

Clock report (``063da6e`` to ``df58504``): insertion judged at every sink of a clock (registers, the two
registers that start a clock, macro clock pins and clock gates' clock pins), offset rows for the two clock
generator registers, the cfg tree in both modes and the bond and rd trees in shift mode, each with the worst
setup and hold slack of the paths that it serves and their pins, results in the form of ``signoff/pending``,
and three new self-test cases (``clock_gate``, ``clock_tree``, ``clock_nopath``). The plan states the shift-mode
offsets that are built.

ECO stage (the mask bus launch skew that release 2.1's clock report failed at 71.0 ps):

- ``b1b196a``: the align pass centres ``mask_valid``'s idle input (``u_bond.bus_idle``) on its stage path, by
  the mean of its early and late offsets, instead of keeping the early arrival 10 ps after it; a trim pass
  (``flow/eco_trim.tcl``) on the routed, extracted result sets the flavours of the side delay cells.
- ``e45d907``: the side delay loop had kept its offset in the driver's ``before`` variable, which stopped the
  align session; found on a routed trial database of ``c657d3a`` before the release run reached the ECO stage.
- ``1a09384``: the walk from a port to its register takes the input that carries a ``bond_clk`` path. On the
  netlist of ``df58504`` placement had put a buffer on the idle input, and the old rule (the input that an
  inverter or buffer drives) took ``u_bond.bus_idle`` for ``mask_valid``'s register. Found in the first start
  of the release run, whose align pass printed:

.. code-block:: text

   eco bus: mask_valid: side input _55126_/A +168.0 ps from the stage input _55126_/B at the port (mean of early and late), 0 delay buffers
   eco bus: before alignment: data 550.7 to 627.3 ps (mean 554.4), mask_clk 536.2 ps, spread 91.1 ps

The runs
--------

Every run is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a new clone, with ``build/`` on an
empty cache folder, HOME empty and the locked files beside the clone.

- ``b1b196a``, started 01:05:59 UTC on 2026-12-28, stopped at 01:25, before its ECO stage, for the fault of
  ``e45d907``.
- ``df58504``, started 01:27:28, stopped in the ECO stage at 02:43 for the fault of ``1a09384`` (above). Its
  stages through detailed route (synthesis 0:27, floorplan 0:19, power grid 0:56, placement 3:07, scan 1:27,
  clock tree 10:16, hold 4:53, shift hold 5:48, global route 2:50, detailed route 29:01, min:s) were kept.
- ``1a09384`` in the same folder, 02:48:16 to 04:32:07: ``make`` found only the ECO stage's key changed (the
  stages before it have the same inputs) and built the ECO stage and everything after it. Its stages through
  detailed route were built by the make of ``df58504``, so it is not a run from a clean build folder.
- The release run: ``1a09384`` from a new clone and an empty build folder, 02:48:15 to 05:37:38, side by side with the
  run above (2 h 49 min). Its ECO stage printed the same lines as the other run's (2,300 s against 1,893 s), its
  sign-off figures at both levels, its clock reports, cell-share and spare reports and its final DEF are equal to
  the other run's, byte for byte for the reports and the DEF; the two GDS files differ in 780 bytes, which were not
  examined further. The figures below hold for both.

ECO stage of the run of ``1a09384`` (1,893 s, one round, no DRT-1231 stop):

.. code-block:: text

   eco bus: mask_valid: side input _55126_/B +0.6 ps from the stage input _55126_/A at the port (mean of early and late), 3 delay buffers
   eco bus: before alignment: data 550.7 to 561.9 ps (mean 554.1), mask_clk 536.1 ps, spread 25.7 ps
   eco bus: 1 delay cells (BUFx5_ASAP7_75t_R on the clock pin), 2 stage cells swapped, lag left 0.4 ps (predicted 0.1 ps), finest step 2.9 ps
   eco bus: mask_valid: 3 side delay buffers, launch spread at the ports late 20.4 -> 20.4 ps, early 17.4 -> 17.4 ps (port 558.8 / 477.2 ps late / early)
   eco: wrote build/cec/5_3_eco.odb after 1 rounds, hold 2.0 ps or more in every mode and corner
   eco: 661 cells added, 0 router markers, 1893 s in all

The trim kept the chain's LVT cells: no mix of flavours gave less spread. Sign-off:

.. code-block:: text

   SIGNOFF PASS cec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cec_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: ``OWN CHECKS FAIL clock-report-cec clock-report-cec_1200``, both on one line; the cell shares, spare
check, scan flush, store keep, four-state check, sync lag, group drops, loader ready, macro gate, reset writes,
``mask_clk`` reset, ``SUBFRAME`` entry and scan entry checks pass.

.. code-block:: text

   clock_report                  func SS core_clk insertion at generator mask_clk$_DFF_P_/CLK 417.8 ps > 350 ps

The hand-off of both grades followed: views written and read back, 36 lines ``every arc within 1.0 ps of flat
timing (0 failures)`` (failures only on the self-test's damaged copies), and ``handoff: SELFTEST PASS`` for each
grade. The run in the kept folder
ended at 04:32:07 UTC with status 2 (the own checks); the release run ended at 05:37:38 with status 2, with the same
sign-off, own-check and hand-off verdicts.

Figures
-------

From the release run of ``1a09384`` (release 2.1's release run, commit ``79f93d5``, in brackets; cec / cec_1200 where
the grades differ).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release 2.2
   * - power (workload, TT)
     - 76.2 / 91.0 mW [76.1 / 91.0]
   * - setup, func SS
     - +186.5 / +18.5 ps [+202.3 / +34.3]; TT +267.0 / +99.0, FF +295.5 / +127.5
   * - setup, shift SS
     - +1,878.9 / +1,542.9 ps [+1,878.7 / +1,542.7]
   * - hold, worst
     - +4.1 ps at FF in func and shift [+3.7]; func SS +18.4, TT +9.9; shift SS +5.9, TT +4.2
   * - static IR drop, worst rail
     - 2.45 / 2.95% on VDD [0.71 / 0.85%], at ``delaybuf_13_core_clk`` (93.5, 136.9 um); VSS 0.72%
   * - core_clk insertion, every sink, SS
     - 417.8 ps at the ``mask_clk`` register (FAIL, limit 350); registers 254.3 to 309.7 ps [305.8 latest]
   * - bond_clk insertion, SS
     - 410.7 ps [379.5] (limit 420)
   * - skew, SS
     - core 55.3 [48.6], bond 7.0, cfg 2.2, rd 5.8 ps
   * - SRAM offsets, SS
     - 31.1 to 42.3 ps early [27.9 to 39.8], the nearest 2.7 ps from the 45 ps edge of the window [5.2]
   * - clock generators, SS
     - divider register 107.2 ps early [115.6], ``mask_clk`` register 132.9 ps late [113.1]
   * - shift-mode trees, SS
     - bond 12.0, rd 26.1, cfg 37.3 ps late of the core mean [24.8, 24.6, 41.9]
   * - mask bus launch skew at the ports, SS late / early
     - 20.4 / 17.4 ps [71.0 / 18.1]; FF 12.3 / 10.0 ps [50.9 / 16.3]
   * - hold buffers, SLVT
     - 3.68% of cell area (3,326) [3.76%], SLVT 5.09% of instances [5.48%]
   * - utilization
     - 55.68% at the start on the freeze outline [55.48%], 58.97% final [58.79%]
   * - placed cells, router markers
     - 41,196, 0

Causes of what changed
----------------------

- The ``mask_clk`` register's insertion: the register of the forwarded clock is scheduled with the bond
  registers, whose tree lags the core tree by the divider path (``doc/plan.rst``, Clock trees), so its
  latency follows the bond tree's, 407.1 ps mean at SS in this run against 375.1 ps in release 2.1. Release
  2.1's report left clock generators out of the insertion row; counted there, release 2.1 had 391.7 ps. Meeting
  350 ps needs the bond tree under about 340 ps at SS, or the forwarded clock delayed after its register rather
  than ahead of its clock pin, which the report's launch skew at the clock pins does not allow. Listed in
  ``signoff/pending``.
- The IR drop on VDD: the worst point sits under four BUFx16f SLVT delay buffers that the tree builder put
  within 9 um of each other at (92.9 to 94.1, 136.9 to 145.5 um), beside a BUFx8 leaf and a BUFx12f slew buffer
  of the lane 1 row buffer. Both rails were within 1% in release 2.1. The limit holds at both grades (2.95% at
  1.2 GHz against 3%); the delay buffers' placement was not changed in this release.
- The SRAM offsets lie 3 ps earlier than in release 2.1 and the nearest pin 2.7 ps from the window's edge;
  the clock tree stage's prediction (0.7 of M5's wire figures) was set on release 2.0's run C.

Not run or not checked
----------------------

- No metal-only change: the stage (``flow/spare_eco.tcl``) and its patches stay as they are and did not run.
- The own checks' self-test on this run's database, after the run: ``make own-checks-selftest`` from the working
  tree of ``a9cd2c4`` with ``CHECK_ODB`` on that database gave ``SELFTEST ... PASS`` for 17 of its 20 cases; cells,
  scan and xprop stopped on their own inputs (``no database build/cec/2_floorplan.odb``, ``no chain list
  build/cec/scan_chains.txt``, ``no netlist build/cec/1_synth.v``), which that tree's build folder lacks. Those
  three, run again in the run's own clone (``scripts/own_selftest.sh cells``, ``scan``, ``xprop``), passed:

.. code-block:: text

   SELFTEST cells PASS failed as it should: CELLS FAIL hold buffers 13.26% of cell area > 10%; SLVT 27.53% of instances > 25%; ...
   SELFTEST scan PASS failed as it should: SCAN FAIL chain 1: the pattern never appears at scan_out[1] (4 problems)
   SELFTEST xprop PASS failed as it should: XPROP FAIL 224 cycles with an unknown control output (...)

- CI's command (``make ci`` at 4 threads in a new clone of ``a9cd2c4``, HOME empty): passed in 16 min (04:33:52 to
  04:49:54 UTC).
