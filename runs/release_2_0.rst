Release 2.0 run: the 1,200 MHz grade on new base layers
=======================================================

Release 2.0 builds the grade's RTL on new base layers at 832 ps and signs the one database off at level
``cec`` (1.0 GHz) and level ``cec_1200`` (1.2 GHz). This record holds the runs of this session, in order. None of
them is a clean run of one commit from start to end that passed: the last one fails both levels on one pin's
slew, and its fix was tried in a work folder only. Release 2.0 is therefore not signed off; release 1.2 stays the
signed-off release.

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
     - started 21:39 UTC, stopped in placement after the 4-thread trial of the same commit's clock tree stage
       showed a -63.6 ps path from the bond chain's last register to ``scan_out[13]``, timed on ``core_clk``;
       fixed in ``12f47e4`` (each chain's ports on its registers' clock)
   * - A'
     - ``12f47e4``
     - 21:50 to 23:50 UTC: flow to GDS, ``SIGNOFF FAIL`` at both levels on ``goals`` alone (die area 33,285 um2:
       the floorplan sized the core from 56% of the grade's netlist), every other check passed (27 at each
       level; ``cec_1200`` setup +14.8 ps, hold +2.3 ps), ``OWN CHECKS PASS``; the hand-off stopped at once on a
       quoting fault of ``flow/handoff.sh``. Fixed in ``d139360`` (freeze outline) and ``f67c94e`` (hand-off
       script). The hand-off and its self-test were then run on this build with the fixed script: views of
       both grades written and read back, every model within 1 ps of flat timing, ``SELFTEST PASS`` at both.
   * - B
     - ``d139360``, with ``f67c94e`` pulled into the clone at 00:02 during detailed routing
     - 23:31 to 00:33 UTC: flow through detailed routing (global route: west stream -9.7 ps), then the ECO stage
       stopped in its first slew pass on a name lookup (``no instance lane[3].u_lane.dictionary_word[38]$_DFF_P_
       in the slew report``). ``f67c94e`` changes only ``flow/eco.tcl`` (the SLVT pass) and
       ``flow/handoff.sh``, which no stage before the ECO reads.
   * - B, resumed
     - ``954f0f6`` (lookup fixed), pulled into the same clone
     - 00:34 UTC: ``make signoff`` again in the same build folder. Make's stage keys redid only the ECO stage and
       what follows (``flow: eco.key changed`` was the first key line; synthesis to routing kept their files,
       since their inputs' content was that of ``d139360``). Both sign-off runs: ``SIGNOFF FAIL`` on
       ``electrical`` alone (below). This is the build whose figures this record gives.
   * - fix trial
     - ``79651fa`` in ``/var/cache/cec-fix1``, on a copy of run B's build
     - the ECO stage and what follows at 6 threads from run B's routed database, with the slew pass that
       buffers a net of few loads; then sign-off's electrical and slack checks (below)

Run B's verdicts
----------------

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
-------------------------

From the time stamps of the run's log (``flow: KEY changed`` lines and the files' times); each stage includes its
stage and class reports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Note
   * - synthesis, floorplan, power grid
     - 2 min 28 s
     - 23:31:36 to 23:34:04
   * - placement (with the spare groups)
     - 4 min 23 s
     - 
   * - scan stitching
     - 50 s
     - 
   * - clock trees
     - 8 min 27 s
     - 76 spare flip-flops hung on register leaves after the tree
   * - hold, both corners, then FF, then SS
     - 5 min 4 s
     - 
   * - shift-mode hold
     - 2 min 8 s
     - 
   * - global route
     - 4 min 39 s
     - 
   * - detailed route
     - 27 min 7 s
     - 0 markers
   * - ECO stage
     - 6 min 32 s, then 36 min 51 s
     - the first stopped in its slew pass; the second after the resume
   * - final database, GDS, pictures
     - 2 min
     - 01:11:40 to 01:13:35
   * - sign-off, level ``cec``
     - 13 min 50 s
     - 
   * - sign-off, level ``cec_1200``
     - 12 min 55 s
     - 
   * - own checks
     - 18 min 22 s
     - ``OWN CHECKS FAIL clock-report-cec clock-report-cec_1200`` (mask bus launch skew); cell shares, spares,
       scan flush, four-state, sync lag, ``TAG_DROPS`` and loader unit benches pass
   * - hand-off of both grades and self-test
     - 31 min 25 s: level ``cec`` 15 min, level ``cec_1200`` 15 min 22 s, each with every view read back and every model within 1 ps of flat timing alone and as a pair; self-test of both 29 s, ``SELFTEST PASS`` twice. The run ended at 02:29:44 with status 2 (sign-off and own checks failed), 6,897 s after the resume
     - 

Worst setup path of each class
------------------------------

``flow/path_classes.tcl`` at SS in functional mode, with the 0.832 ns constraints (``constraints/cec_1200_func.sdc``)
from placement to global route, as the flow ran it (placement and global-route estimates), and on the final
database with the parasitics that the sign-off run of level ``cec`` extracted, at both grades (run after the run,
with ``make classes-final``'s command on run B's build). Slacks in ps. The sign-off command times the same
database at +15.7 ps (``cec_1200``) on its own; the class script's +9.2 ps on the same path is its own figure.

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
     - +108.6
     - -7.8
     - -9.7
     - +9.2
     - +177.2
     - ``ms_tdata[1]`` -> ``u_loader.in_payload_header$_DFF_P_/D`` (257.1 / 5.8)
   * - west_strobes
     - +98.4
     - +59.6
     - +59.3
     - +49.7
     - +55.5
     - +223.5
     - ``tg_sof`` -> ``u_sequencer.sof_sample$_SDFF_PP0_/D`` (107.7 / 26.2)
   * - stream_ready
     - +70.7
     - +49.9
     - +49.8
     - +51.1
     - +56.6
     - +224.6
     - ``u_loader.in_last$_DFF_P_/QN`` -> ``ms_tready`` (280.0 / 10.1)
   * - loader
     - +212.1
     - +190.9
     - +187.7
     - +182.7
     - +212.1
     - +380.1
     - ``next_group[2]$_SDFFE_PP0P_/QN`` -> ``u_loader.window$_SDFF_PP1_/D`` (531.1 / 15.6)
   * - into_macros
     - +158.4
     - +62.0
     - +60.7
     - +87.0
     - +100.4
     - +268.4
     - ``lane[0].u_lane.lane_restart$_SDFF_PP0_/QN`` -> ``lane[2].u_lane.u_rcp1.u_macro/addr_in[3]`` (530.8 / 47.3)
   * - out_of_macros
     - +118.3
     - +135.8
     - +136.6
     - +151.7
     - +158.0
     - +326.0
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.scramble[59]$_DFFE_PP_/D`` (572.8 / 67.5)
   * - pointer_loop
     - +179.3
     - +178.1
     - +177.2
     - +183.7
     - +189.6
     - +357.6
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.u_rcp1.u_macro/ce_in`` (485.9 / 71.1)
   * - rotate_scramble
     - +127.4
     - +135.8
     - +127.7
     - +125.1
     - +122.2
     - +290.2
     - ``scan_in[3]`` -> ``lane[1].u_lane.rotated[24]$_DFF_P_/SI`` (161.5 / 7.3)
   * - transport_north
     - +296.4
     - +28.3
     - +27.1
     - -6.6
     - +38.6
     - +206.6
     - ``scan_in[7]`` -> ``lane[3].u_rowbuf.g_fill[2].stored[30]$_DFF_P_/SI`` (157.9 / 70.4)
   * - swap_shift_load
     - +189.5
     - +29.3
     - +29.2
     - +6.7
     - +47.2
     - +215.2
     - ``scan_in[11]`` -> ``lane[3].u_rowbuf.beat_word[59]$_DFF_P_/SI`` (145.7 / 68.2)
   * - axi_inputs
     - +145.9
     - +111.2
     - +110.6
     - +103.9
     - +114.7
     - +450.7
     - ``cfg_araddr[8]`` -> ``cfg_rdata[27]$_SDFFCE_PN0P_/D`` (435.9 / 11.4)
   * - axi_outputs
     - +392.4
     - +375.2
     - +374.0
     - +372.0
     - +377.9
     - +713.9
     - ``u_rst_cfg.stages[1]$_DFF_P_/QN`` -> ``cfg_awready`` (244.0 / 9.5)
   * - core_to_cfg
     - +530.2
     - +458.6
     - +457.0
     - +447.0
     - +484.4
     - +652.4
     - ``u_sequencer.aligned$_SDFFE_PP0P_/QN`` -> ``cfg_rdata[1]$_SDFFCE_PN0P_/D`` (249.4 / 2.8)
   * - cfg_to_core
     - +217.3
     - +192.6
     - +196.8
     - +185.9
     - +163.6
     - +331.6
     - ``enable$_SDFFE_PP0P_/QN`` -> ``sch_addr[0]$_DFFE_PP_/D`` (553.3 / 24.3)
   * - bond_mask
     - +256.8
     - +117.1
     - +118.3
     - +117.3
     - +165.0
     - +333.0
     - ``u_rst_core.stages[1]$_DFF_P_/QN`` -> ``u_bond.u_clkdiv.bond_register$_DFF_P_/D`` (423.9 / 34.4)
   * - all
     - +70.7
     - +21.5
     - -7.8
     - -9.7
     - +9.2
     - +177.2
     - ``ms_tdata[1]`` -> ``u_loader.in_payload_header$_DFF_P_/D`` (257.1 / 5.8)

Figures at both grades against release 1.2
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (sign-off command, ``report.json``)
     - Release 1.2, level ``cec``
     - Release 2.0 run B, level ``cec``
     - Release 2.0 run B, level ``cec_1200``
   * - setup, func SS / TT / FF (ps)
     - +24.6 / +174.1 / +251.2
     - +183.7 / +268.0 / +306.5
     - +15.7 / +100.0 / +138.5
   * - setup, shift SS (ps)
     - +1862.1
     - +1895.4
     - +1559.4
   * - hold, func SS / TT / FF (ps)
     - +13.2 / +8.2 / +3.8
     - +14.3 / +6.9 / +2.4
     - +14.3 / +6.9 / +2.4
   * - hold, shift SS / TT / FF (ps)
     - +5.1 / +8.7 / +5.1
     - +8.4 / +7.4 / +2.4
     - +8.4 / +7.4 / +2.4
   * - power, workload at TT (mW)
     - 120.80 (macros 101.85, clock 8.97, leakage 2.45)
     - 120.82 (macros 101.85, clock 8.88, leakage 2.45)
     - 144.66 (macros 121.85, clock 10.64, leakage 2.45)
   * - workload (ns)
     - 78119
     - 78119
     - 64995
   * - static IR drop (worst rail)
     - 1.42% (9.94 mV)
     - 0.84% (5.87 mV)
     - 1.01% (7.05 mV)
   * - synthesized cells / registers
     - 33,348 / 9,527
     - 33,474 / 9,598
     - 33,474 / 9,598
   * - placed cells / cell area (um2)
     - 39,677 / 6597.8
     - 39,722 / 6613.3
     - 39,722 / 6613.3
   * - utilization (sign-off)
     - 58.98%
     - 59.03%
     - 59.03%
   * - die area (um2)
     - 33257.5
     - 33257.5
     - 33257.5
   * - wire length (um) / vias
     - 296,446 / 386,280
     - 296,280 / 386,236
     - 296,280 / 386,236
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

Clock tree figures of run B (own clock report, level ``cec``, at SS; the tree is the same at both grades):
insertion of the latest register 307.4 ps on ``core_clk`` (limit 350; release 1.2: 302.0) and 367.6 ps on
``bond_clk`` (limit 420; release 1.2: 389.2); skew 53.1 ps on the core tree (limit 80; release 1.2: 41.9, run A'
45.3), 7.4 bond, 2.5 cfg, 4.2 rd. SRAM offsets at SS from 38.5 ps early to 9.5 ps late (release 1.2: 28.8 to
71.3 ps early), so ten of the 18 pins are outside the plan's 15 to 45 ps window (mean 23.3 ps early); at 0.832 ns the worst
setup into a macro is +100.4 ps and out of one +158.0 ps at SS, the worst hold into one +43.0 ps at SS and
+4.6 ps at FF (``u_schedule.u_sch1``). Copies of the reports: ``runs/clock_report_2_0_cec.rst``,
``runs/clock_report_2_0_cec_1200.rst``, ``runs/cell_shares_2_0.rst``, ``runs/spare_report_2_0.rst``. The mask bus launch skew at SS fails the own check: the late clock spread
over the bus registers is 97.1 ps and the spread at their outputs 86.4 ps (limit 60; early 16.7 and 16.8 ps; at
the ports 44.7 ps); run A' passed it (12.3, 20.4 and 18.9 ps). Run B's alignment pass put five side-path delay
buffers on ``mask_valid``'s idle input, a ``BUFx3`` delay cell on the ``mask_clk`` register's clock pin and that
register on SLVT; run A' put two and a ``BUFx2`` SLVT cell. Which of these moves the late clock arrival was not
traced.

Findings
--------

- The spare flip-flops came off the core tree and were hung on leaves after it (farthest 47.9 um from its leaf
  buffer). The core skew did not fall: 53.1 ps against release 1.2's 41.9 ps (run A': 45.3 ps), on a
  different netlist and placement; the hold buffers are 2,189 (2.41% of cell area) against release 1.2's 2,252 (2.49%).
- The SRAM schedule's stage aim of 38 ps came out 25 to 44 ps at the clock tree stage and -9.5 to 38.5 ps at
  sign-off: the pins lost more of their offset between the stage and sign-off than the 16 to 25% measured on
  the third pass. The window needs to be set again from this run's loss.
- The west stream's header flag needed the ECO stage's SLVT pass (7 cells in three rounds); its path carries the
  hold buffers that the input register beside it needs.
