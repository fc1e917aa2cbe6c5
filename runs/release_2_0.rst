Release 2.0 run: the 1,200 MHz grade on new base layers
=======================================================

Release 2.0 builds the grade's RTL on new base layers at 832 ps and signs the one database off at level
``cec`` (1.0 GHz) and level ``cec_1200`` (1.2 GHz). Run C, one ``make signoff`` of commit ``20147db`` from a new
clone, passed: ``SIGNOFF PASS`` at both levels, ``OWN CHECKS PASS``, and the hand-off of both grades with its
self-test (03:16:30 to 06:09:17 UTC, 10,367 s). This record gives run C's verdicts, stage times, worst paths by
class and figures at both grades against release 1.2, and keeps the earlier runs of this release, which did not
pass, with what each changed.

Runs
----

Each run was one ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a new clone, with
``build/`` linked to an empty cache folder, ``HOME`` empty, the locked files beside the clone and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - What happened
   * - A
     - ``88788c0``
     - started 21:39 UTC (2026-12-26), stopped in placement after the 4-thread trial of the same commit's clock
       tree stage showed a -63.6 ps path from the bond chain's last register to ``scan_out[13]``, timed on
       ``core_clk``; fixed in ``12f47e4`` (each chain's ports on its registers' clock)
   * - A'
     - ``12f47e4``
     - 21:50 to 23:50 UTC: flow to GDS, ``SIGNOFF FAIL`` at both levels on ``goals`` alone (die area 33,285 um2:
       the floorplan sized the core from 56% of the grade's netlist), every other check passed (27 at each
       level; ``cec_1200`` setup +14.8 ps, hold +2.3 ps), ``OWN CHECKS PASS``; the hand-off stopped at once on a
       quoting fault of ``flow/handoff.sh``. Fixed in ``d139360`` (freeze outline) and ``f67c94e`` (hand-off
       script). The hand-off and its self-test were then run on this build with the fixed script: views of
       both grades written and read back, every model within 1 ps of flat timing, ``SELFTEST PASS`` at both.
   * - B
     - ``d139360``, with ``f67c94e`` pulled into the clone at 00:02 during detailed routing, resumed with
       ``954f0f6``
     - 23:31 to 02:29 UTC: the ECO stage stopped on a name lookup in its slew pass and was resumed in the same
       build with the fix (make redid the ECO stage onward). ``SIGNOFF FAIL`` at both levels on ``electrical``
       alone (one scan input's slew at SS, 322.2 ps against 320); the own clock report failed the mask bus
       launch skew at SS (86.4 ps at the register outputs). Details below, under Run B.
   * - fix trial
     - ``79651fa`` in a work folder, on a copy of run B's build
     - the ECO stage and what follows at 6 threads from run B's routed database, with the slew pass that
       buffers a net of few loads: sign-off's ``electrical``, ``slack`` and ``routing`` checks pass; not a
       release run
   * - clock tree trials
     - the working tree of ``d58a2ee`` and ``20147db``, on a copy of run B's scan database
     - the clock tree stage alone at 8 threads, three times, while the SRAM trims were changed
       (``doc/plan.rst``, The 1,200 MHz grade); the third gave the stage figures that run C then repeated
       exactly
   * - C
     - ``20147db``
     - 03:16:30 to 06:09:17 UTC: ``SIGNOFF PASS`` at both levels (28 passed at each; ``frozen``, ``antenna``,
       ``rebuilt``, ``levels`` and ``faults`` not applicable, ``record`` written with ``--record``),
       ``OWN CHECKS PASS``, hand-off of both grades and its self-test pass. The release run.

What changed between run B and run C
------------------------------------

- ``79651fa``: the ECO stage's slew pass gives a net of fewer than four loads a buffer halfway to its far loads
  (run B's failing scan hop).
- ``d58a2ee``: the own clock report takes as a mask bus port's register the start of the port's worst path
  launched by ``bond_clk``. On run B the ECO stage's five delay buffers on ``mask_valid``'s idle input (launched by
  ``u_bond.bus_idle``, a ``core_clk`` register that changes only on a launch edge) made that path the port's latest,
  and the report took ``bus_idle`` (clock 308.8 ps at SS) for ``mask_valid``'s bus register; the 86.4 ps was the
  spread between that core register's output and the bond registers' outputs. On the fix trial's database the
  report now gives 15.5 ps at the register outputs and 44.0 ps at the ports (unchanged) at SS, and lists the idle
  input's path as a side launch that counts at the port. A self-test case (``clock_bus``) delays the clock of
  ``mask_data[0]``'s register by four cells and must fail the launch skew at the register outputs.
- ``20147db``: the clock tree stage times each SRAM trim after placement and takes it out when it leaves its pin
  further from the aim, takes the last trim off pins still more than 8 ps late, speeds up late hang buffers
  again, and aims at 40 ps (run B: pins 0.3 ps late to 44.5 ps early at the stage, six of 18 outside the window
  at sign-off).

Run C's verdicts
----------------

From the run's log (``run.log``, a time stamp on each line):

.. code-block:: text

   05:03:06 SIGNOFF PASS cec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   05:16:56 SIGNOFF PASS cec_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   05:35:36 OWN CHECKS PASS
   05:52:12 handoff: views in build/cec/handoff/cec
   06:08:49 handoff: views in build/cec/handoff/cec_1200
   06:09:05 handoff: SELFTEST PASS
   06:09:17 handoff: SELFTEST PASS
   run: end 2026-12-27T06:09:17Z status 0 after 10367 s

Each grade's hand-off compared its 12 timing models (late and early, both modes, SS, TT and FF) with flat timing
and read them as 6 late and early pairs: 36 lines ``every arc within 1.0 ps of flat timing (0 failures)`` and no
``handoff: FAIL`` line before the self-test, whose damaged copies then failed as they should.

Check lines of level ``cec_1200`` (level ``cec`` passed the same 28 checks):

.. code-block:: text

   05:03:14 PASS  lock         3 of 3 items passed, 0 s
   05:05:34 PASS  electrical   13 of 13 items passed, 140 s
   05:05:40 PASS  slack        36 of 36 items passed, 147 s
   05:06:19 PASS  bench        16 of 16 items passed, 185 s
   05:06:29 PASS  lvs          7 of 7 items passed, 196 s
   05:07:36 PASS  coverage     3 of 3 items passed, 262 s
   05:08:28 PASS  power        5 of 5 items passed, 314 s
   05:09:42 PASS  sdc          23 of 23 items passed, 388 s
   05:11:33 PASS  ir           2 of 2 items passed, 499 s
   05:12:41 PASS  routing      6 of 6 items passed, 567 s
   05:12:54 PASS  gatesim      20 of 20 items passed, 580 s
   05:16:15 PASS  mutants      2 of 2 items passed, 781 s
   05:16:41 PASS  drc          3 of 3 items passed, 807 s
   05:16:55 PASS  goals        4 of 4 items passed, 0 s

The own checks' self-test (``make own-checks-selftest``, run in run C's clone on its database after the own
checks, beside the hand-off, 4 threads): ``SELFTEST PASS`` for each of its eleven cases (``clock``, ``clock_1200``,
``clock_bus``, ``cells``, ``spares``, ``scan``, ``xprop``, ``sync``, ``groups``, ``loader``, ``mask``), each failing on its
damaged copy as it should, and ``OWN CHECKS SELFTEST PASS``. The three clock cases run on placement estimates
(no parasitics are given to them), under which the core tree's latest register is also over 350 ps (352.6 ps);
each case passes only when the row or line of its own damage fails.

Stage wall times of run C
-------------------------

From the time stamps of the run's log (``flow: KEY changed`` lines); each stage includes its stage and class
reports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Note
   * - synthesis, floorplan, power grid
     - 2 min 5 s
     - 03:16:30 to 03:18:35
   * - placement (with the spare groups)
     - 4 min 56 s
     - 
   * - scan stitching
     - 58 s
     - 
   * - clock trees
     - 8 min 59 s
     - SRAM pins 37.7 to 47.8 ps early at the stage
   * - hold, both corners, then FF, then SS
     - 4 min 20 s
     - 
   * - shift-mode hold
     - 2 min 6 s
     - 
   * - global route
     - 4 min 27 s
     - setup WNS +1.9 ps at SS (global-route estimates; run B -9.7 ps)
   * - detailed route
     - 25 min 23 s
     - 0 markers
   * - ECO stage
     - 38 min 5 s
     - 668 cells added, 0 cells to SLVT (setup +16.0 ps at SS before that pass), 0 router markers, 2,283 s
   * - final database, GDS, pictures
     - 2 min 12 s
     - 04:47:49 to 04:50:01
   * - sign-off, level ``cec``
     - 13 min 5 s
     - 
   * - sign-off, level ``cec_1200``
     - 13 min 50 s
     - 
   * - own checks
     - 18 min 40 s
     - clock report at both levels, cell shares, spares, scan flush, four-state, sync lag, ``TAG_DROPS`` and
       loader unit benches
   * - hand-off of both grades and self-test
     - 33 min 41 s
     - level ``cec`` 16 min 33 s, level ``cec_1200`` 16 min 37 s, self-test of both 28 s

Worst setup path of each class
------------------------------

``flow/path_classes.tcl`` at SS in functional mode, with the 0.832 ns constraints (``constraints/cec_1200_func.sdc``)
from placement to global route, as the flow ran it (placement and global-route estimates), and on the final
database with the parasitics that the sign-off run of level ``cec`` extracted, at both grades (``make
classes-final THREADS=4`` in run C's clone after its sign-off). Slacks in ps. The sign-off command times the same
database at +16.0 ps (``cec_1200``) and +184.0 ps (``cec``) on its own.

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
     - +147.3
     - +107.6
     - -5.7
     - +1.9
     - +6.6
     - +174.6
     - ``ms_tdata[22]`` -> ``u_loader.in_payload_header$_DFF_P_/D`` (271.6 / 5.5)
   * - west_strobes
     - +98.4
     - +58.6
     - +58.3
     - +49.3
     - +70.2
     - +238.2
     - ``tg_grp`` -> ``u_sequencer.grp_sample$_SDFF_PP0_/D`` (102.6 / 15.5)
   * - stream_ready
     - +70.7
     - +50.9
     - +50.7
     - +51.7
     - +61.7
     - +229.7
     - ``u_loader.beat$_SDFF_PP0_/QN`` -> ``ms_tready`` (275.8 / 9.4)
   * - loader
     - +212.1
     - +190.9
     - +187.7
     - +182.1
     - +215.8
     - +383.8
     - ``next_group[0]$_SDFFE_PP0P_/QN`` -> ``u_loader.window$_SDFF_PP1_/D`` (527.6 / 16.5)
   * - into_macros
     - +158.4
     - +62.3
     - +60.9
     - +49.3
     - +58.1
     - +226.1
     - ``lane[0].u_lane.lane_start$_SDFF_PP0_/QN`` -> ``lane[2].u_lane.u_rcp1.u_macro/addr_in[5]`` (563.1 / 42.0)
   * - out_of_macros
     - +118.3
     - +135.6
     - +136.4
     - +151.0
     - +149.9
     - +317.9
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.scramble[59]$_DFFE_PP_/D`` (578.6 / 71.2)
   * - pointer_loop
     - +179.3
     - +175.6
     - +175.4
     - +179.6
     - +187.3
     - +355.3
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.u_rcp0.u_macro/ce_in`` (472.5 / 62.1)
   * - rotate_scramble
     - +127.4
     - +135.6
     - +126.7
     - +124.6
     - +123.0
     - +291.0
     - ``scan_in[3]`` -> ``lane[1].u_lane.rotated[24]$_DFF_P_/SI`` (160.9 / 6.7)
   * - transport_north
     - +296.4
     - +26.9
     - +25.6
     - +5.1
     - +41.0
     - +209.0
     - ``scan_in[7]`` -> ``lane[3].u_rowbuf.g_fill[2].stored[30]$_DFF_P_/SI`` (156.1 / 67.1)
   * - swap_shift_load
     - +189.5
     - +28.6
     - +28.5
     - +12.6
     - +62.2
     - +230.2
     - ``scan_in[11]`` -> ``lane[3].u_rowbuf.beat_word[59]$_DFF_P_/SI`` (136.7 / 57.4)
   * - axi_inputs
     - +145.9
     - +111.2
     - +110.6
     - +103.9
     - +111.9
     - +447.9
     - ``cfg_araddr[0]`` -> ``cfg_rdata[27]$_SDFFCE_PN0P_/D`` (439.1 / 12.0)
   * - axi_outputs
     - +392.4
     - +375.2
     - +374.0
     - +372.0
     - +379.4
     - +715.4
     - ``u_rst_cfg.stages[1]$_DFF_P_/QN`` -> ``cfg_awready`` (243.4 / 8.6)
   * - core_to_cfg
     - +530.2
     - +458.9
     - +457.2
     - +447.9
     - +485.0
     - +653.0
     - ``u_sequencer.aligned$_SDFFE_PP0P_/QN`` -> ``cfg_rdata[1]$_SDFFCE_PN0P_/D`` (248.5 / 2.8)
   * - cfg_to_core
     - +217.3
     - +192.3
     - +196.6
     - +185.0
     - +162.7
     - +330.7
     - ``enable$_SDFFE_PP0P_/QN`` -> ``sch_addr[0]$_DFFE_PP_/D`` (555.4 / 23.6)
   * - bond_mask
     - +256.8
     - +117.3
     - +118.5
     - +107.0
     - +160.9
     - +328.9
     - ``u_rst_core.stages[1]$_DFF_P_/QN`` -> ``u_bond.u_clkdiv.bond_register$_DFF_P_/D`` (423.5 / 38.1)
   * - all
     - +70.7
     - +22.2
     - -5.7
     - +1.9
     - +6.6
     - +174.6
     - ``ms_tdata[22]`` -> ``u_loader.in_payload_header$_DFF_P_/D`` (271.6 / 5.5)

The west stream's header flag stays the tightest class: the ECO stage found it at +16.0 ps and moved no cell to
SLVT (run B: +0.9 ps, seven cells moved). Paths into the macros lost slack against run B (+58.1 ps at 0.832 ns
against +100.4 ps), as the macro clocks now lead the register mean by 21 to 42 ps instead of -10 to 39 ps.

Figures at both grades against release 1.2
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (sign-off command, ``report.json``)
     - Release 1.2, level ``cec``
     - Release 2.0 run C, level ``cec``
     - Release 2.0 run C, level ``cec_1200``
   * - setup, func SS / TT / FF (ps)
     - +24.6 / +174.1 / +251.2
     - +184.0 / +281.0 / +319.4
     - +16.0 / +113.0 / +151.4
   * - setup, shift SS (ps)
     - +1862.1
     - +1894.9
     - +1558.9
   * - hold, func SS / TT / FF (ps)
     - +13.2 / +8.2 / +3.8
     - +14.8 / +7.2 / +0.2
     - +14.8 / +7.2 / +0.2
   * - hold, shift SS / TT / FF (ps)
     - +5.1 / +8.7 / +5.1
     - +8.5 / +6.6 / +0.2
     - +8.5 / +6.6 / +0.2
   * - power, workload at TT (mW)
     - 120.80 (macros 101.85, clock 8.97, leakage 2.45)
     - 120.80 (macros 101.85, clock 8.85, leakage 2.45)
     - 144.63 (macros 121.85, clock 10.61, leakage 2.45)
   * - workload (ns)
     - 78119
     - 78119
     - 64995
   * - static IR drop (worst rail)
     - 1.42% (9.94 mV)
     - 0.84% (5.86 mV)
     - 1.01% (7.04 mV)
   * - synthesized cells / registers
     - 33,348 / 9,527
     - 33,474 / 9,598
     - 33,474 / 9,598
   * - placed cells / cell area (um2)
     - 39,677 / 6597.8
     - 39,671 / 6609.9
     - 39,671 / 6609.9
   * - utilization (sign-off)
     - 58.98%
     - 59.01%
     - 59.01%
   * - die area (um2)
     - 33257.5
     - 33257.5
     - 33257.5
   * - wire length (um) / vias
     - 296,446 / 386,280
     - 296,225 / 386,383
     - 296,225 / 386,383
   * - router markers / DRC
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - coverage lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, control mutants
     - 96.7%, 95.0%
     - 93.3%, 100.0%
     - 93.3%, 100.0%
   * - group cycles / strobe latency (cycles)
     - 48 / 10
     - 48 / 10
     - 48 / 10

The worst hold is 0.158 ps at FF in both modes, from ``lane[0].u_rowbuf.beat_word[0]$_DFF_P_/QN`` to the scan
input of ``u_bond.bus_idle``: the ECO stage's hold pass left that corner at +5.0 ps on its own estimate, and the
routed result kept 0.2 ps of it. It passes; the margin is thin. In a probe session on run C's database with the FF
parasitics of sign-off's ``cec`` run (``report_checks -path_delay min`` through the scan input, 0.832 ns SDC): the
launch register's clock comes through lane 0's gated shift clock at 161.2 ps and the capture clock at 212.6 ps,
so the hop needs its one hold buffer (``hold6376``, a ``BUFx2`` RVT with a second load, 22.1 ps) and 10.2 ps of
wire; the arrival is 219.1 ps against 219.0 ps required (8.0 ps uncertainty, 5.4 ps reconvergence credit).

Clock tree figures of run C (own clock report, ``build/reports/LEVEL/clock_report.rst``; the tree is the same at
both grades; copies in ``runs/clock_report_2_0_cec.rst`` and ``runs/clock_report_2_0_cec_1200.rst``):

- insertion of the latest register at SS: 316.3 ps on ``core_clk`` (limit 350; release 1.2: 302.0; run B 307.4),
  366.8 ps on ``bond_clk`` (limit 420; release 1.2: 389.2)
- skew at SS: core 64.2 ps (limit 80; release 1.2: 41.9; run B 53.1), bond 7.5, cfg 2.6, rd 4.2. The core tree's
  latest pins are the spare flip-flops: ``spare_north_01`` at 316.3 ps, ``north_04`` at 314.7 ps, ``band_09`` at
  313.4 ps; the latest functional registers are ``lane[3].fill_word[0..3]`` at 306.4 ps (midpoint latency in a
  probe session on run C's database and SS parasitics), so the functional registers spread over 54.2 ps and the
  spares hung on leaves after the tree add 10 ps to the skew.
- SRAM offsets: all 18 pins 21.3 to 42.3 ps early at SS (window 15 to 45 ps; mean 33.5 ps early) and 18.7 to
  35.3 ps early at FF; at 0.832 ns the worst setup into a macro +58.1 ps and out of one +149.9 ps at SS, the worst
  hold into one +47.6 ps at SS and +7.3 ps at FF (``u_schedule.u_sch0``; run B 4.6 ps at ``u_sch1``).
- mask bus launch skew: 13.6 ps at the register outputs and 14.1 ps at the ports at SS (late), 24.1 and 20.9 ps
  at FF (late); no side launch (``mask_valid``'s latest path is its bond register's).
- hold buffers 2.37% of cell area (2,151; release 1.2: 2.49%, 2,252), SLVT 5.34% of instances (2,117 of 39,671;
  release 1.2: 5.36%), starting utilization 56.08% (``runs/cell_shares_2_0.rst``).
- spare cells: 608 in 38 groups, none used, largest distance to a group 25.57, 25.92, 26.68 um in the south,
  north and lane band (plan 31, 27, 28 um; ``runs/spare_report_2_0.rst``).

The metal-only ECO stage on this release's database
---------------------------------------------------

``make spare-eco ECO_PATCH=tests/cases/no_change.eco THREADS=4`` in a work folder whose ``build/cec`` linked run C's
``6_final`` files (``make -o build/cec/6_final.odb``, so that make does not rebuild the linked start): a patch with
no change, so that the stage's incremental global route and full detailed route run over a database that no
patch touches. Result: ``UNNAMED NETS PASS 39404 nets that the patch does not name have the start database's
wires, word for word``, 0 router markers (``Number of violations = 0`` after iteration 0), 1,198 s. No net was
rewritten, so the stage had no start wire to put back (on release 1.1's base the router rewrote two ``bond_clk``
leaf nets in the same run; ``runs/eco_nets.rst``). Release 1.2's patch itself cannot be applied to this
database: its change (``TAG_DROPS`` counts groups) is in release 2.0's RTL, so its ``move`` line finds no load to
move; no other metal-only change is pending.

Run B
-----

Run B's verdicts
~~~~~~~~~~~~~~~~

.. code-block:: text

   01:16:13 FAIL  electrical   11 of 13 items passed, 144 s
   01:16:13         fail slew/func/SS: 1 pins over; worst lane[3].u_lane.dictionary_word[38]$_DFF_P_/SI 0.3222 ns (at most 0.32)
   01:16:13         fail slew/shift/SS: 1 pins over; worst lane[3].u_lane.dictionary_word[38]$_DFF_P_/SI 0.3222 ns (at most 0.32)
   01:27:26 SIGNOFF FAIL cec (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   01:29:52 FAIL  electrical   11 of 13 items passed, 137 s
   01:29:52         fail slew/func/SS: 1 pins over; worst lane[3].u_lane.dictionary_word[38]$_DFF_P_/SI 0.3222 ns (at most 0.32)
   01:29:52         fail slew/shift/SS: 1 pins over; worst lane[3].u_lane.dictionary_word[38]$_DFF_P_/SI 0.3222 ns (at most 0.32)
   01:40:21 SIGNOFF FAIL cec_1200 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed at both levels (27 each; ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``
not applicable, ``record`` not compared since the run wrote ``runs/signoff.csv`` with ``--record``). The failing
pin is ``lane[3].u_lane.dictionary_word[38]$_DFF_P_/SI`` on net ``_06106_``: a scan chain's hop of 90 um from
``lane[1].u_lane.dictionary_word[10]`` (x 72.6 um) to lane 3 (x 162.7 um), driven by a flip-flop's ``QN``. The ECO
stage's slew pass found the net within its 5% margin and left it, since it split only nets of four loads or more.
Timing at 1.2 GHz is met: setup +15.7 ps at SS in functional mode after the ECO stage's SLVT pass (+0.9 ps before
it, on the routed database), hold +2.4 ps at FF.

Fix trial (``79651fa``): the slew pass now gives a net of fewer than four loads a buffer halfway to its far loads;
on a copy of run B's build it split ``_06106_`` (1 of 3 loads behind ``_06106__split``).
Its ECO stage (6 threads, from run B's ``5_2_route.odb``) ended with 0 router markers, and sign-off's checks
``electrical``, ``slack`` and ``routing`` of level ``cec_1200`` and ``electrical`` and ``slack`` of level ``cec``
passed on the result (``--only``, each with its own ``--out``): setup +15.0 ps at 0.832 ns and +183.0 ps at 1.0 ns,
hold +2.2 ps. The own clock report of level ``cec_1200`` on it still fails the mask bus launch skew at SS (86.5 ps at
the register outputs), as the tree is run B's. The other checks were not run on it, and it is not a release run.

Stage wall times of run B

Run B's figures are in the commit ``c01b6a2`` version of this file: setup +183.7 / +15.7 ps, hold +2.4 ps at
FF, insertion 307.4 / 367.6 ps, core skew 53.1 ps, SRAM offsets 9.5 ps late to 38.5 ps early at SS, hold
buffers 2.41%, SLVT 5.38%, power 120.8 / 144.7 mW, IR 0.84 / 1.01%. Its stage times: synthesis to power grid
2 min 28 s, placement 4 min 23 s, clock trees 8 min 27 s, detailed route 27 min 7 s, ECO 6 min 32 s and, after
the resume, 36 min 51 s; sign-off 13 min 50 s and 12 min 55 s; own checks 18 min 22 s; hand-off 31 min 25 s.

Findings
--------

- The SRAM window holds on run C (21.3 to 42.3 ps early at SS). Between the clock tree stage and sign-off the pins
  lost 3.0 to 17.3 ps (mean 9.2 ps) on run C, against 3.7 to 16.7 ps (mean 8.3 ps) on run B; the two pins that
  lost most, lane 2's ``u_rcp0`` and ``u_rcp2``, did so in both runs. The pin nearest an edge of the window is
  6.3 ps inside it.
- The spare flip-flops came off the core tree for its synthesis, but hung on their nearest leaves afterwards they
  are now the tree's latest sinks and set its skew (64.2 ps, 54.2 ps over the functional registers).
- The west stream's header flag is the grade's tightest path (+16.0 ps at sign-off); its path carries the hold
  buffers that the input register beside it needs.
- Hold at FF is 0.2 ps on a scan path into ``u_bond.bus_idle``: the ECO stage's hold pass ended at +5.0 ps at FF on
  its own timing, and the routed result kept 0.2 ps of it.
