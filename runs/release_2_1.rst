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
