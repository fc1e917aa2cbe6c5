Release 2.1 run: power recovery on new base layers
==================================================

Release 2.1 recovers power at both grades with the same function, outline, macros, levels (``cec``, ``cec_1200``),
modes and locked limits as release 2.0: every SRAM's clock through its own clock gate, closed while ``test_mode``
is 1, and a clock gate for each tag FIFO word (``doc/plan.rst``, Power recovery; release 2.0's power by class and
unit is in ``runs/power_2_0.rst``). This record gives the trial that came first, the changes with the reports
that asked for them, and the release run.

Changes, each with the report that asked for it
-----------------------------------------------

Power (``runs/power_2_0.rst``, plan section Power recovery):

- ``190ce7a``: every SRAM's clock through its own clock gate, ``cec_macro_icg`` (ICGx8DC), behind the SRAM
  wrapper, enable ``ce && !test_mode``; an assertion in each wrapper that every access cycle gives the macro a
  clock edge. Reason: the macro views' clock pins took 48.4 / 58.2 mW of release 2.0's 120.8 / 144.6 mW, every
  macro clocked in every cycle while the workload's ``ce_in`` duty is 0.40 (dictionary banks) and 0.06 to 0.08
  (recipe and schedule banks).
- ``bbedb45``, ``622e63e``: a clock gate per tag FIFO word (16 ``cec_icg``), each word one register behind its
  gate (synthesis had kept the multi-clock array as an unmapped memory). Reason: the 1,024 word registers took
  1.24 mW of their own at 1.0 GHz, clocked in every cycle and written four times per group.
- ``3f8f401``, taken out in ``0b413fd``: gates on the lanes' decode pipeline stages (0.41 mW per 256-bit stage).
  The clock tree stage on that netlist (trial below) spread the functional registers over 73 ps at SS against
  53 ps without those gates.
- ``1dfda66``: goals on ``power_mw`` in ``signoff/cec.toml`` (90 mW) and ``signoff/cec_1200.toml`` (108 mW), so
  that ``make signoff`` judges the release's purpose (review P3).

Function and test:

- ``e1a2ffd``: the macro clock gate bench (``make macro-gate``): the locked bench at 0.832 and 1.0 ns with a
  checker bound into the SRAM wrappers, which counts each macro's clock edges against its accesses and puts a
  random word on a held macro output after a cycle without access; in the own checks, CI and the own checks'
  self-test (case ``gate``).
- ``9b5890c`` to ``6a69ab1``: the store-keep test on the netlist (``make store-keep``, own check and self-test
  case ``store``), review P4; ``runs/store_keep_2_1.rst``.
- ``bb5e665``: the cell-share report counts the clock gates and judges the starting utilization by the frozen
  outline (the 2.1 netlist gives 55.48% on it).

Flow:

- ``e8343be`` to ``08c05d3``: the clock tree stage hangs each SRAM's gate where release 2.0 hung its buffer,
  placed at the macro's clock pin, sized by its own steps (ICGx4DC to ICGx8DC, LVT then SLVT); it measures the
  SRAM offsets as midpoints on clock wires at 0.7 of M5's figures and aims at 30 ps (the cause of release 2.0's
  stage-to-sign-off loss, ``runs/sram_offset_loss.rst``); the spares hang on register leaves near the register
  mean; the clock report lists each macro with its gate and the gate enable's slack.
- ``46c62b1``, ``79f93d5``: the gate enables are a path class, with their hold at FF in both modes.
- ``ae0b628``: the ECO stage times its routed result again in every mode at SS and FF and repeats the hold
  repair where hold is under 2 ps (release 2.0: +0.158 ps at FF; the pass's estimate error over run C's
  endpoints is in ``doc/plan.rst``).
- ``dd6ca94``: the west stream input registers get a branch of their own and their hold delay at their pin
  (release 2.0's +16.0 ps header flag path carried their hold buffers).
- ``8d5f86a``: the ECO stages' DRT-1231 retry loop is one procedure (``flow/route_retry.tcl``).

Trial before routing
--------------------

The gated RTL was synthesized, placed and scan-stitched at 0.832 ns with OCV and uncertainty (the flow's
``constraints/cec_1200_func.sdc``) in a work folder, 4 threads; the clock tree stage followed at 6 threads.

- Placement (RTL of ``622e63e``, macro gates and FIFO word gates): starting utilization 55.48% on the frozen
  outline (release 2.0: 56.08%; the FIFO's gated words need no enable multiplexers), 55.76% after placement. The
  worst class was ``stream_ready`` at +40.5 ps (``u_loader.state[1]`` to ``ms_tready``), the pointer loop +85.8 ps
  into ``u_rcp1``'s ``ce_in`` (run C's placement: +179.3 ps; the bank's ``ce`` net now also feeds its gate's
  enable). The gate enables, timed by a probe session on the scan database (ideal clocks, placement
  estimates): +119.3 ps worst (``lane[0].u_lane.u_rcp1``, a link read from bank 1's output), the ICG's enable setup
  82.2 ps at SS against the macro's 55 ps for ``ce_in``. With the decode pipeline gates (``3f8f401``) the worst
  gate enable was +216.9 ps on that netlist's placement.
- Clock tree stage with the decode pipeline gates (``3f8f401``) and the stage of ``e8343be``: functional registers
  317.2 to 390.3 ps at SS (mean 338.1 ps), spares 336.5 to 391.2 ps, worst spare clock slew 62.4 ps; setup WNS
  +4.3 ps (placement estimates). The latest functional registers were ungated lane registers next to the macros
  (``fill_word``, ``stage_recipe_we``, ``row_rotate``, up to 388.9 ps).
- The same stage without them (RTL of ``0b413fd``, as released): functional registers 302.1 to 354.8 ps (mean
  330.8 ps), spares 323.0 to 354.7 ps, worst spare clock slew 34.1 ps; setup WNS +8.7 ps. The decode pipeline
  gates were taken out (``0b413fd``).
- Power: the flow has no workload activity before the gate-level run of the final netlist, so power was not
  estimated at placement. The macro gate bench's counts of macro clock edges in the workload run (``make
  macro-gate``: each dictionary bank 31,960 edges of 78,115 core cycles, the recipe banks 3,886 to 5,642, the
  schedule banks 5,863) give 6.8 / 8.2 mW for the macro views' clock pins at 1.0 / 1.2 GHz, against 48.4 /
  58.2 mW in release 2.0.

Stage runs in work folders (not release runs) also came before the release run: the clock tree stage of
``e8343be`` to the global route on ``190ce7a``'s RTL (``runs/sram_offset_loss.rst``), the hold stages with the
west stream branches from run C's clock tree database and the ECO stage's hold rounds on a copy of run C's
routed database (``doc/plan.rst``, Clock trees; README), and the store-keep test on scan-stage databases
(``runs/store_keep_2_1.rst``).

The release run
---------------

One ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` of commit ``79f93d5`` in a new clone, with
``build/`` linked to an empty cache folder, ``HOME`` empty, the locked files beside the clone and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, started at 10:09:04 UTC. A first start of
``88f4a80`` at 09:57:44 was stopped by hand at 10:08 in synthesis-to-placement, when the same flow in the trial
folder stopped in the clock tree stage's class report (``get_property NULL``: the search from a clock gate to its
macro met a clock tree dummy load without an output net); ``79f93d5`` fixed the search.

Verdicts of the sign-off runs, from the run's log (a time stamp on each line):

.. code-block:: text

   12:48:12 SIGNOFF PASS cec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   12:59:26 SIGNOFF PASS cec_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At each level ``goals`` passed 5 of 5 items, the power goal among them (``power_mw`` 76.14 against 90 at level
``cec``, 90.997 against 108 at level ``cec_1200``); ``mutants`` kept survivors 0 (tag FIFO, ``read_release``) and 4
(the loader's ready decode) at both levels, 28 of 30 and 20 of 20; coverage 100% of lines and branches.

Stage wall times, from the time stamps of the run's log (``flow: KEY changed`` lines); each stage includes its
stage and class reports:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Note
   * - synthesis, floorplan, power grid
     - 1 min 56 s
     - 10:09:04 to 10:11:00; starting utilization 55.48%
   * - placement (with the spare groups)
     - 4 min 56 s
     -
   * - scan stitching
     - 55 s
     -
   * - clock trees
     - 13 min 31 s
     - release 2.0: 8 min 59 s; the gates' sizing steps and the spares' leaf timing
   * - hold, both corners, then FF, then SS
     - 6 min 44 s
     - with the west stream branches
   * - shift-mode hold
     - 2 min 0 s
     -
   * - global route
     - 5 min 18 s
     - setup WNS +4.9 ps at SS (global-route estimates; run C +1.9 ps)
   * - detailed route
     - 27 min 55 s
     - 0 violations
   * - ECO stage
     - 82 min 1 s
     - 909 cells added, 0 router markers, one round (hold 2 ps or more in every mode and corner after it);
       its detailed route stopped twice on DRT-1231 (scan inputs of ``lane[3].u_rowbuf.shift_half[552]`` and
       ``lane[2].u_rowbuf.shift_half[149]``) and passed on the third attempt; placement and routing took
       3,968 s (run C's stage: 38 min 5 s)
   * - final database, GDS, pictures
     - 2 min 14 s
     - 12:34:20 to 12:36:34
   * - sign-off, level ``cec``
     - 11 min 38 s
     -
   * - sign-off, level ``cec_1200``
     - 11 min 7 s
     -

Own checks and the rest of the run
----------------------------------

From the run's log:

.. code-block:: text

   13:05:55 CLOCK FAIL func SS mask bus launch skew at the ports (max) 71.0 ps > 60 ps
   13:12:11 CELLS PASS
   13:12:38 SPARES PASS 608 spares in 38 groups as planned, 0 used as the patch names
   13:12:50 SCAN FAIL Verilator build stopped (see build/own-checks/scan/build.log)
   13:13:01 STORE KEEP FAIL Verilator build stopped (see build/own-checks/store_keep/build.log)
   13:13:08 XPROP PASS
   13:13:41 SYNC LAG PASS 63 runs
   13:14:00 GROUP DROPS PASS
   13:14:37 LOADER READY PASS
   13:15:06 MACRO GATE PASS
   13:15:06 OWN CHECKS FAIL clock-report-cec clock-report-cec_1200 scan-flush store-keep

The hand-off of both grades followed (views, model comparisons and their self-test):

.. code-block:: text

   13:29:42 handoff: views in build/cec/handoff/cec
   13:44:20 handoff: views in build/cec/handoff/cec_1200
   13:44:35 handoff: SELFTEST PASS
   13:44:45 handoff: SELFTEST PASS
   13:44:45 make: *** [Makefile:474: signoff] Error 1
   run: end 2026-12-27T13:44:45Z status 2 after 12941 s

Each grade compared its 12 timing models and 6 late and early pairs with flat timing: 36 lines ``every arc within
1.0 ps of flat timing (0 failures)`` before the self-test, whose damaged copies then failed as they should. The
run's status is 2 because the own checks failed; the own checks took 15 min 40 s, the hand-off of both grades with
its self-test 29 min 37 s.

The clock report of level ``cec_1200`` failed on the same line. The scan flush and the store-keep test stopped
in Verilator's build of the netlist (``%Error-MODMISSING``: ``ICGx6p67DC_ASAP7_75t_L``, ``ICGx8DC_ASAP7_75t_SL``,
``ICGx4DC_ASAP7_75t_L``, ``ICGx5p33DC_ASAP7_75t_L``): the clock tree stage had sized 14 of the 18 SRAM gates to
masters without a simulation model in ``models/asap7_cells.sv``; no earlier database of the gated design had a
resized gate in these tests. Commit ``730a4b6`` adds the four models. From the working tree of ``730a4b6`` with
``CHECK_ODB`` on the release run's ``6_final.odb`` and its chain list: ``make scan-flush`` gave ``SCAN PASS`` (all 16
chains, 704, 267, 80 and 103 flops, as shifted in) and ``make store-keep`` ``STORE KEEP PASS`` (4,608 words of 18
macros compared, 0 differ; 0 macro clock edges with ``test_mode`` 1; 55,523 access and 9,562 write requests on the
macro pins meanwhile). These two are reruns after the release commit, not part of the release run.

The own checks' self-test (``make own-checks-selftest`` from the working tree of ``730a4b6``, ``CHECK_ODB`` and
``BUILD`` on the release run's build, 4 threads, 13:19 to 13:35 UTC): ``SELFTEST PASS`` for each of its thirteen
cases (``clock``, ``clock_1200``, ``clock_bus``, ``cells``, ``spares``, ``scan``, ``store``, ``xprop``, ``sync``,
``groups``, ``loader``, ``gate``, ``mask``), each failing on its damaged copy as it should, and ``OWN CHECKS
SELFTEST PASS``. It is not part of the release run.

The mask bus failure is the design's (open; README). ``mask_valid``'s late edge at SS comes from its idle input:

.. code-block:: text

   u_bond.bus_idle$_SDFFE_PP1P_/CLK   2319.37 (core_clk, 2 ns edge)
   u_bond.bus_idle$_SDFFE_PP1P_/QN    2386.96
   mask_valid_side_delay_0 .. _5/Y    2416.05 .. 2541.35  (six BUFx2, put in by the ECO stage's bus pass)
   _50618_/Y (AND2x2)                 2561.25
   mask_valid (out)                   2587.53

(a probe session of ``report_checks`` on the final database with level ``cec``'s SDC and sign-off's SS
parasitics; the path meets its budget by 1,277.9 ps). The clock report counts that side launch at the port: 587.5
ps against the bus launch at 530.4 ps.

Worst setup path of each class
------------------------------

``flow/path_classes.tcl`` at SS in functional mode with the 0.832 ns constraints, from placement to global route
as the flow ran it, and on the final database with the parasitics that the sign-off run of level ``cec``
extracted, at both grades (``make classes-final THREADS=4`` in the run's clone after its sign-off, 13:01 to
13:05 UTC, beside the own checks). Slacks in ps; the sign-off command times the same database at +34.3 ps
(``cec_1200``) and +202.3 ps (``cec``).

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 30

   * - Class
     - Placement
     - Clock tree
     - Hold
     - Global route
     - Final, 0.832 ns
     - Final, 1.0 ns
     - Worst final path at 0.832 ns (cells / wires in ps)
   * - west_stream
     - +147.6
     - +108.7
     - +22.4
     - +27.9
     - +33.1
     - +201.1
     - ``ms_tdata[0]`` -> ``u_loader.in_payload_header$_DFF_P_/D`` (247.4 / 3.9)
   * - west_strobes
     - +98.0
     - +66.1
     - +38.2
     - +34.1
     - +54.5
     - +222.5
     - ``tg_grp`` -> ``u_sequencer.grp_sample$_SDFF_PP0_/D`` (129.8 / 15.3)
   * - stream_ready
     - +40.5
     - +12.0
     - +13.3
     - +4.9
     - +49.8
     - +217.8
     - ``u_loader.beat$_SDFF_PP0_/QN`` -> ``ms_tready`` (277.6 / 7.2)
   * - loader
     - +229.3
     - +208.6
     - +203.7
     - +186.3
     - +210.0
     - +378.0
     - ``next_group[5]$_SDFFE_PP0P_/QN`` -> ``u_loader.window$_SDFF_PP1_/D`` (526.8 / 15.9)
   * - into_macros
     - +181.4
     - +78.7
     - +72.3
     - +63.3
     - +58.3
     - +226.3
     - ``lane[0].u_lane.lane_restart$_SDFF_PP0_/QN`` -> ``lane[1].u_lane.u_rcp1.u_macro/addr_in[2]`` (553.4 / 38.9)
   * - out_of_macros
     - +156.0
     - +162.9
     - +161.4
     - +169.2
     - +174.0
     - +342.0
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.row_rotate[8]$_DFFE_PP_/D`` (545.6 / 80.0)
   * - pointer_loop
     - +85.8
     - +71.7
     - +69.2
     - +81.9
     - +102.7
     - +270.7
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.u_rcp2.u_macro/ce_in`` (552.0 / 66.8)
   * - rotate_scramble
     - +194.4
     - +80.9
     - +78.8
     - +88.0
     - +139.6
     - +307.6
     - ``scan_in[3]`` -> ``lane[3].u_lane.scrambled[21]$_SDFF_PP0_/SI`` (104.2 / 27.0)
   * - transport_north
     - +283.0
     - +55.9
     - +55.0
     - +41.4
     - +67.3
     - +235.3
     - ``scan_in[7]`` -> ``lane[3].u_rowbuf.g_fill[1].stored[12]$_DFF_P_/SI`` (127.4 / 68.3)
   * - swap_shift_load
     - +195.4
     - +46.6
     - +42.1
     - +34.6
     - +69.9
     - +237.9
     - ``scan_in[12]`` -> ``lane[2].u_rowbuf.shift_half[94]$_DFF_P_/SI`` (133.2 / 69.3)
   * - axi_inputs
     - +93.2
     - +59.8
     - +57.9
     - +52.4
     - +61.1
     - +397.1
     - ``cfg_araddr[11]`` -> ``cfg_rdata[29]$_SDFFCE_PN0P_/D`` (489.4 / 11.2)
   * - axi_outputs
     - +387.6
     - +375.9
     - +375.6
     - +370.6
     - +374.0
     - +710.0
     - ``u_csr.aw_full$_SDFF_PP0_/QN`` -> ``cfg_awready`` (255.2 / 1.6)
   * - core_to_cfg
     - +488.0
     - +396.6
     - +393.6
     - +362.3
     - +409.9
     - +577.9
     - ``u_rst_core.stages[1]$_DFF_P_/QN`` -> ``u_csr.count_clear_toggle$_SDFFE_PP0P_/D`` (253.7 / 58.6)
   * - cfg_to_core
     - +253.7
     - +212.9
     - +213.9
     - +199.9
     - +211.2
     - +379.2
     - ``enable$_SDFFE_PP0P_/QN`` -> ``lane_base[3]$_DFFE_PP_/D`` (501.9 / 24.7)
   * - bond_mask
     - +268.9
     - +101.1
     - +99.7
     - +86.6
     - +138.6
     - +306.6
     - ``u_rst_core.stages[1]$_DFF_P_/QN`` -> ``u_bond.u_clkdiv.bond_register$_DFF_P_/D`` (404.8 / 67.2)
   * - gate_enables
     - +115.0
     - +49.1
     - +48.4
     - +59.6
     - +53.4
     - +221.4
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.u_rcp2.u_gate.u_cell/ENA`` (563.6 / 60.2)
   * - all
     - +40.5
     - +8.7
     - +8.7
     - +4.9
     - +33.1
     - +201.1
     - ``ms_tdata[0]`` -> ``u_loader.in_payload_header$_DFF_P_/D`` (247.4 / 3.9)


The gate enables' hold at FF (``func`` sessions of the class report): 18 enables, +64.9 to +176.8 ps after
placement and +66.4 to +172.1 ps on the final database at both grades; in ``shift`` mode the report states that
the enables are constant (``test_mode`` 1) and have no timed hold path.

Figures at both grades against release 2.0
------------------------------------------

Release 2.1's release run against release 2.0's run C (``runs/release_2_0.rst``); sign-off's figures unless
noted, the clock report's for insertion, skew, offsets and launch skew (``runs/clock_report_2_1_*.rst``), the
cell-share report's for shares and utilization (``runs/cell_shares_2_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 2.0, ``cec``
     - 2.1, ``cec``
     - 2.0, ``cec_1200``
     - 2.1, ``cec_1200``
   * - power at TT (workload), mW
     - 120.8
     - 76.1
     - 144.6
     - 91.0
   * - of which macros with the fixed estimate, mW
     - 101.9
     - 60.3
     - 121.9
     - 72.0
   * - static IR drop, worst rail
     - 0.84%
     - 0.71%
     - 1.01%
     - 0.85%
   * - setup, func SS / TT / FF, ps
     - +184.0 / +281.0 / +319.4
     - +202.3 / +282.2 / +311.1
     - +16.0 / +113.0 / +151.4
     - +34.3 / +114.2 / +143.1
   * - setup, shift SS, ps
     - +1,894.9
     - +1,878.7
     - +1,558.9
     - +1,542.7
   * - hold, worst (func and shift FF), ps
     - +0.2
     - +3.7
     - +0.2
     - +3.7
   * - hold, func SS / TT, shift SS / TT, ps
     - +14.8 / +7.2, +8.5 / +6.6
     - +10.1 / +5.6, +5.3 / +8.4
     - the same
     - the same
   * - insertion at SS, core / bond, ps
     - 316.3 / 366.8
     - 305.8 / 379.5
     - same
     - same
   * - skew at SS, core / bond / cfg / rd, ps
     - 64.2 / 7.5 / 2.6 / 4.2
     - 48.6 / 7.3 / 4.7 / 7.6
     - same
     - same
   * - SRAM pins ahead of the register mean at SS, ps
     - 21.3 to 42.3
     - 27.9 to 39.8
     - same
     - same
   * - into the macros, setup at SS / hold at FF, ps
     - +226.1 / +7.3
     - +226.3 / +7.2
     - +58.1 / +7.3
     - +58.3 / +7.2
   * - gate enables, setup at SS / hold at FF, ps
     - none
     - +221.4 / +66.4
     - none
     - +53.4 / +66.4
   * - mask bus launch skew at SS (late), outputs / ports, ps
     - 13.6 / 14.1
     - 15.1 / 71.0 (fails)
     - same
     - same
   * - hold buffers, share of cell area
     - 2.37% (2,151)
     - 3.76% (3,373)
     - same
     - same
   * - SLVT, share of instances
     - 5.34%
     - 5.48%
     - same
     - same
   * - starting / final utilization
     - 56.08% / 59.01%
     - 55.48% / 58.79%
     - same
     - same
   * - clock gates, macro / register
     - 0 / 44
     - 18 / 60
     - same
     - same

Release 2.0's findings
----------------------

- Hold: +3.7 ps at FF in both modes (release 2.0: +0.158 ps). The ECO stage timed its routed result in every
  mode at SS and FF and found hold at 2 ps or more after its first round (func FF +3.7, shift FF +3.7, func SS
  +10.1, shift SS +5.3 ps on its own extraction), so it took no second round. TT, which the stage does not time,
  is +5.6 / +8.4 ps at sign-off.
- Core skew: 48.6 ps at SS (64.2 ps), under the functional registers' spread of release 2.0 (54.2 ps); the
  spares' clock pins lie inside the registers' range.
- West stream: the class is +33.1 ps at 0.832 ns on the final database (release 2.0: +6.6 ps), its worst path
  ``ms_tdata[0]`` to ``u_loader.in_payload_header``; sign-off's worst path at 0.832 ns is +34.3 ps.
- SRAM offsets: the pins lie 27.9 to 39.8 ps early at SS at sign-off; the clock tree stage of this run
  predicted 25.5 to 36.3 ps after its repair (its log's ``after repair`` lines). Pin by pin, sign-off found them
  1.3 ps later to 8.5 ps earlier than predicted (``lane[1].u_lane.u_dict`` 8.5 ps, ``lane[2]``'s ``u_rcp0`` and
  ``u_rcp2`` 6.2 and 6.1 ps; the rest within 4.4 ps), where release 2.0's run lost 3 to 17 ps. The nearest pin,
  ``lane[1].u_lane.u_dict``, is 5.2 ps inside the window's 45 ps edge (aim: not within 6 ps).
- Repeated code: one leaf search and one retry procedure; the trims' and the gates' sizing loops are alike in
  shape (listed in the README).

Metal-only stage on the release database
----------------------------------------

``flow/spare_eco.tcl`` with the patch of no change (``tests/cases/no_change.eco``) on the release run's
``6_final.odb``, run from the working tree after the run (``FLOW_DIR=flow BUILD_DIR=... THREADS=4
ECO_START=<release build>/cec/6_final.odb ECO_PATCH=tests/cases/no_change.eco openroad ... flow/spare_eco.tcl``):

.. code-block:: text

   spare_eco: no cell added, removed, moved or resized; no output left without a load
   spare_eco: UNNAMED NETS PASS 38660 nets that the patch does not name have the start database's wires, word for word
   spare_eco: 0 router markers, 1492 s in all

The same command on release 2.0's run C database with this history's ``flow/route_retry.tcl`` gave ``UNNAMED NETS
PASS`` for 39,404 nets in 965 s.
