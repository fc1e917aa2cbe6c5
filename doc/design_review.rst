Design review
=============

The plan was reviewed twice before design work, each time by reading the requirements and the plan and working
concrete cases through it. Each finding below is given with its failing case, its severity, the change made to
the plan or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs
(``design.json``); ``runs/`` holds the flow runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The schedule entry was read only at ``tg_sof``, but decoding runs a group ahead, so group 0 of each
       subframe (and the first group after enable) came 24 to 37 cycles after its strobe or underran.
     - serious
     - The sequencer holds the next entry, read during group 1 of the current subframe; group 0 of the next
       subframe is decoded right after the swap of group 767; at enable entry 0 is read and group 0 decoded before
       a strobe is taken; ``tg_sof`` only checks alignment.
     - ``test=workload`` (two subframe boundaries, group 0 data and latency)
   * - R2
     - The kit's macro model ORs a write into the old word and drives X after an idle cycle, so a rewrite with
       fewer ones was lost and X could reach the pointer loop.
     - serious
     - Own macro models in ``models/`` (overwrite, output valid only after a read) named as the macros' models
       for all simulation; the RTL uses a macro output only in the cycle after a read.
     - ``test=records`` (dictionary fill of ones, then a word with fewer ones; recipe and schedule rewrites)
   * - R3
     - A toggle pair reset on one side only created or repeated a command; an event toggled on two consecutive
       core cycles was seen as no change by ``cfg_clk``.
     - serious
     - Both registers of each pair are cleared by either reset and compared only outside reset; repeating events
       are counted in the core domain and read over the timed path.
     - ``test=resets`` (each reset alone with commands pending); ``test=csr`` (exact counter values)
   * - R4
     - A core reset or a malformed record in mid-record made the loader parse payload as headers; a start of 250
       with a count of 10 wrapped to entry 0.
     - serious
     - One record per packet; after a reset or an error the loader discards to the next ``ms_tlast``; unknown
       kind, count 0, ``start + count`` over 256 and a length that disagrees with ``ms_tlast`` are errors; words
       written stay.
     - ``test=records``, ``test=resets``
   * - R5
     - A core-only reset of the tag FIFO cleared the write pointer under a running read side, which then sent
       stale entries or dropped a tag in mid-handshake.
     - serious
     - Two-sided reset handshake; the read side's output register is cleared only by ``rst_rd_n``.
     - ``test=resets`` (core-only and rd-only resets with the FIFO full and a tag on the port)
   * - R6
     - The lane band and the schedule column did not fit the core width that 56% and 1.2:1 give.
     - serious
     - Schedule macros moved to the south region; lane backs abut; the lane band needs about 186 um.
     - ``runs/placement_cols640.rst`` (core 194.99 um wide, lane band 185.76 um with its edge room, 56.00%);
       the floorplan check in ``make ci``
   * - R7
     - Lanes with different link counts read their dictionaries in different cycles, and a loader write could
       meet a lane read.
     - minor
     - Lanes wait for the longest link walk; decode starts no earlier than three cycles after the window closes.
     - ``test=workload`` (uneven link counts with records streaming); assertions in ``cec_lane``
   * - R8
     - Latency was counted to the launch, and a swap waiting for the shift buffer's clock gate reached 13 cycles.
     - minor
     - Latency is counted to the ``mask_clk`` edge that captures beat 0; the swap is an enable term of the shift
       half's clock gate; budget 7 to 10 cycles.
     - ``FIGURE strobe_latency_cycles`` in ``test=workload`` over all four divider phases
   * - R9
     - A core reset could cut a ``mask_clk`` pulse short or double it.
     - minor
     - See S6 below: the divider finishes the high phase, launches one beat with ``mask_valid`` at 0 and stops low.
     - ``test=resets`` (core reset in each divider phase, pulse widths)
   * - R10
     - Bond registers spread over the core domain's skew window cannot meet 60 ps launch skew, and 267 scan flops
       do not fit one row.
     - minor
     - Bond tree skew 45 ps or less; a band of about four rows; core-to-bond hold buffers counted.
     - ``runs/clean_runs.rst``: bond tree skew 8.0 ps, launch skew 37.6 ps at the ports at SS (clock report),
       hold buffers 2.29% of cell area (``make cell-shares``)
   * - R11
     - The macros' view is typical only, and an SRAM clock offset of 100 ps eats the hold margin from macro
       outputs.
     - minor
     - Offset aimed at 70 ps, 55 to 80 ps; the offset table gives slack at SS and FF.
     - ``runs/clean_runs.rst`` and its ``runs/clock_report.rst`` (offset table): the macros
       58.4 to 70.1 ps early at SS on the clean run of ``b49d5bd`` (two pins short of 60 ps by 0.5 and 1.6 ps, so
       the plan's window is now 55 to 80 ps), hold out of them at least 77.3 ps at SS and 104.8 ps at FF
   * - R12
     - ``COLS`` moves the instance count by only about 1,700 either way; a link loop could hold the lanes busy.
     - minor
     - ``COLS`` is set from the measured count, the estimate corrected; more than eight links is an error that
       sends the row as zeros.
     - synthesis report in ``runs/``; ``test=strobes`` (link loop)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``tg_sof`` only checked the group count, so enabling in mid-subframe or losing one strobe shifted every later
       subframe by the offset.
     - serious
     - After enable ``tg_grp`` is ignored until ``tg_sof``; a strobe that disagrees with the group count sends
       nothing, counts a sync error and realigns at the next ``tg_sof`` (``interface.rst``, strobe cases).
     - ``test=strobes``
   * - S2
     - Asynchronous reset assertion into synchronously reset registers: an address register cleared while the
       write enable did not, and a toggle pair differed for one cycle.
     - serious
     - Reset assertion is synchronized as well as release, so every register of a domain enters reset on one
       edge; toggle comparisons are blocked while either reset is active.
     - ``test=resets`` (reset at every phase of a cfg-to-core command)
   * - S3
     - After power-up or a reset between records, discarding to the next ``ms_tlast`` threw away the first real
       record.
     - serious
     - A one-beat null record; the DMA sends one after every core reset (``interface.rst``, mask stream).
     - ``test=resets``, ``test=records``
   * - S4
     - The plan did not say which recipe each group uses, what ``last`` means, or what the entry's group count does.
     - serious
     - ``r(0) = base``, ``r(g+1) = base`` after a recipe with ``last``, else ``r(g) + 1`` modulo 256; the entry has no
       group count, a subframe always has 768 groups.
     - ``test=workload`` (recipes with ``last``, wrap at 256)
   * - S5
     - The first decode at enable could meet loader writes, because the window closed only on ``tg_grp``.
     - serious
     - At enable the window closes and writes drain before entry 0 is read; it reopens after the last lane read.
     - ``test=strobes`` (enable in mid-subframe while records stream; the lane assertions
       ``dictionary_write_without_read`` and ``recipe_write_without_read`` stop the run on a collision)
   * - S6
     - Forcing ``mask_clk`` low at the asynchronous reset assertion made the short pulse that it was meant to
       prevent, and ``mask_valid`` fell inside the hold window.
     - serious
     - Synchronized assertion; the divider finishes the high phase and stops in phase 2; ``mask_valid`` changes only
       at a launch edge; the minimum reset length covers it.
     - ``test=resets`` (pulse widths at the port)

Third review
------------

The clock tree schedule and the two floorplan changes of the third pass (``runs/third_pass.rst``) were reviewed
in the same way, from the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The forwarded ``mask_clk`` leaves a core register near the core mean, while the data leaves the bond
       registers, which lag it by the divider path (about 45 to 75 ps at SS from the Liberty tables), so the
       launch across the bus, clock included, misses 60 ps.
     - serious
     - The ``mask_clk`` register gets a scheduled late offset to the bond registers' mean, made by delay buffers
       ahead of its clock pin (``flow/cts.tcl``), and is listed in the offset table.
     - clock report (``make clock-report``): launch skew with ``mask_clk``, offset table
   * - T2
     - The plan gave the mask bus no launch-skew budget; a bond tree at the domain limit of 80 ps met the plan
       and failed the requirement.
     - serious
     - Launch skew of 60 ps added to the targets, at the clock pins, the register outputs and the ports, with
       the bond tree held to 45 ps.
     - clock report: mask bus table at SS and FF
   * - T3
     - The SRAM offset was said to buy setup through the rotate and scramble stages, but the macro outputs are
       registered first; the offset serves hold at the macro inputs at FF and costs setup on the paths into the
       macros.
     - minor
     - The plan's offset table says so; the offset table of the clock report gives the slack of the paths into
       and out of each macro at SS and FF.
     - ``runs/clock_report.rst`` (scheduled offsets, clean run of ``b49d5bd``): setup into the macros at least 191.4 ps at SS
       and hold into them at least 26.0 ps at FF
   * - T4
     - Registers of the mask bus are put in rows 3 and 4 only; at a pin pitch of 0.48 to 0.62 um a 1.35 um scan
       flop does not fit, so the legalizer moves them sideways or lower.
     - minor
     - Not changed: the moves are a few um of wire; the launch skew at the ports is measured on the routed design.
     - clock report: mask bus port spread

Fourth review
-------------

The spare-cell plan of release 1.1 (``doc/plan.rst``, Spare cells) and its placement script were reviewed in the
same way, from the requirements and the plan, with the script run on a floorplan drawn after the release 1.0
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - New instances get no supply connection: after the script, all 608 spares had their VDD and VSS pins
       without a net, so the placed database that CI checks for an unconnected supply had them open until the
       routing stage connected every cell.
     - serious
     - The script connects the supply pins (``global_connect``) as soon as the groups are placed.
     - own check ``make spare-check``; sign-off grid and LVS
   * - S2
     - The distance was measured to the chosen centre, not to the placed group; a south centre fell inside a
       schedule macro and its cells landed 4 to 5 um away, 27.9 um against 24.4 um printed.
     - minor
     - Centres are kept on free sites and each group on the rows of its own region; the stage measures every
       row against the placed groups' centres.
     - placement stage log (``spares:`` lines); own check on the routed cells
   * - S3
     - The top six rows of the north band were left out of the measured points, although cells stand there.
     - minor
     - They are left out of the placement only; every row outside the hard blockages is measured, the soft
       blockages at the channel mouths included, since clock and repair buffers stand there.
     - same
   * - S4
     - The plan figure was printed but not enforced.
     - minor
     - The stage stops when a region is over its figure; the own check fails on the routed cells.
     - same
   * - S5
     - An 8-bit 2:1 multiplexer in the pointer loop needs eight multiplexer bits; a group has one ``AO22``.
     - minor
     - The plan states a group's capacity and that a wider change takes several groups.
     - none (capacity stated)
   * - S6
     - A missing pipeline stage on a row buffer's fill path needs 68 flip-flops a lane; ``SDFHx1`` has only
       ``QN``.
     - minor
     - The plan limits the flip-flops' use to control and status bits and names the ``QN`` polarity.
     - none (use stated)
   * - S7
     - A changed LFSR feedback touches every bit of the 64-step update, far beyond a group's XOR cells.
     - minor
     - The LFSR is taken out of the stated use.
     - none (use stated)
   * - S8
     - Every spare flip-flop is on ``core_clk``; a missing stage in the ``rd_clk`` or ``bond_clk`` domain would
       need a clock wire to another tree.
     - minor
     - The plan says that the spares serve ``core_clk`` logic and what a change in another domain costs.
     - none (stated)
   * - S9
     - The free-site search took only the taps as occupied; a cell placed before the script (a clock mux, say)
       could be overlapped.
     - minor
     - Every placed standard cell occupies its sites in the search.
     - detailed placement's legality check in every later stage; own check
   * - S10
     - The text gave the distance as the most wire a fix needs, referred to a missing Cost section and gave
       figures without their run.
     - minor
     - The distance is stated as the reach of one wire; the Cost section and the run are named.
     - ``runs/release_1_1.rst``

Fifth review
------------

The metal-only change of release 1.2, in which ``TAG_DROPS`` counts groups with dropped tags, was reviewed from
the specification (``doc/interface.rst``: Tags, Registers, Where requests meet and Resets), the RTL
(``rtl/cec_tagger.sv``, ``rtl/cec_csr.sv`` and ``rtl/cec.sv``), the patch ``eco/group_drops.eco`` with
``flow/spare_eco.tcl`` and ``doc/plan.rst`` (Spare cells and Metal-only change of release 1.2), and the bench
(``tb/cec_tb.sv``, ``tb/cec_model.sv``, ``tests/group_drops/`` and ``runs/group_drops_bench.rst``). The review
worked concrete cases through the specification, RTL, patch and bench. It ran the bench runs under the sign-off
command (``--only design,bench``, 16 of 16 items passed), the unit bench and its self-test
(``scripts/own_selftest.sh groups``, which passes because the deliberate bug fails the unit bench), and simulated
or timed the cases where this section names a run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R51
     - ``rst_core_n`` is timed so that the tagger first samples the synchronized reset on the edge of a group's
       lane 0 write, with room in the FIFO and ``tag_ready`` at 1. The FIFO takes lane 0 on that edge, because
       ``fifo_write`` is ``busy`` and ``write_hold`` rises only on the same edge, and lane 0 then completes its
       handshake on ``tag_data``. This happened in each of 8 ``rd_clk`` phases of a review simulation (Verilator)
       of ``cec_tagger``, ``cec_tag_fifo`` and ``cec_rst_sync`` at 1 GHz and 400 MHz. Lane 1, met by the reset in
       the same way, was delivered in 4 of the 8 phases. The row on ``rst_core_n`` during a group's four tag
       writes says that the group's remaining tags are neither written nor dropped.
     - minor
     - The row now says that the tag of the edge on which the tagger stops is still written when the FIFO has
       room and can reach ``tag_data`` as part of a group that no counter holds, and that the later tags are
       neither written nor dropped. The RTL stays as it is.
     - not covered: case (c) of ``test=groupdrops`` holds the FIFO full, where that tag is neither written nor
       counted
   * - R52
     - The cost of release 1.2 in Scan of used spares counts 62 faults on the 8 cells of the change. On the
       plan's own premise that a test with one capture cycle cannot load ``group_drop``, the enable of
       ``u_csr.error_count[4]`` is unknown in every such test, where it came from the scan flop ``tag_drop`` in
       release 1.1. The review's three-valued simulation of the 48 cells that feed the 16 D pins of that counter,
       on the routed release 1.2 netlist, over all 65,536 counter values with ``test_mode`` at 1, finds that 157
       of their 356 stuck-at faults (two a pin, uncollapsed) need ``group_drop`` at a known value. The plan counts
       8 of them, those on ``_53720_`` and ``_53838_``. The other 149, on 42 cells of the incrementer and of the
       saturation test (``_53715_`` to ``_53719_``, ``_53721_``, for example), are missing. With ``group_drop``
       known, all 356 are detected in the same simulation.
     - minor
     - The plan (Scan of used spares) now counts the 157 faults of the counter's next-state logic, 149 of them
       outside the change, and says that they need a sequential test too. The design stays as it is.
     - not covered (the flow runs no test pattern generator)
   * - R53
     - Nothing compares the rebuilt base with the layout of release 1.1. ``make base`` prints the rebuilt GDS's
       sha256 and compares it with no recorded value, and the repository records none. The ``frozen`` check
       and ``make mask-compare`` take the rebuilt base as their reference. A rebuild that differs from the
       release 1.1 run, after a new OpenROAD version (which the base's stage keys follow) or in a stage that is
       not deterministic, would therefore pass every check with metal that does not fit the base layers of
       release 1.1. A rebuild of the base seen during the review matched the release 1.1 run through placement
       (the synthesized netlist, the placement DEF and the scan chain list have the same sha256), so the fault
       is the missing check, not a known difference.
     - serious
     - The Makefile records the sha256 of the release 1.1 run's ``6_final.def``, which carries no date, and
       ``make base`` fails when the rebuilt DEF differs from it (seen to fail with a wrong value). The rebuilt
       DEF of ``091a342`` equals the release 1.1 run's byte for byte; its GDS differs only in the dates of the
       header, and every layer's mask is equal (``runs/release_1_2.rst``).
     - ``make base``, in every ``make signoff``
   * - R54
     - ``runs/group_drops_bench.rst`` names the unit bench ``tests/cases/run_group_drops_unit.sh``, which does
       not exist, and says that nothing in the Makefile runs it, while ``make group-drops`` runs
       ``tests/group_drops/run_group_drops.sh`` and ``make ci`` includes it. Its first open point is stale for
       the same reason.
     - minor
     - The record now names the script, the target and the self-test.
     - none (run record)

The review found no fault in the patch's gate equations against the RTL (the next states of ``drop_seen`` and
``group_drop`` agree for all 32 combinations of ``busy``, ``fifo_ready``, ``rst``, ``swap`` and ``drop_seen``,
with the joined nets traced to their drivers in the release 1.1 netlist and the AO22's B inputs on the tie-low
net), the power-up state of the two spare flops (a core reset clears both through the gates, and ``drop_seen``
matters only while ``busy`` is 1, which a swap sets while it clears the mark), test mode (``reset_n`` is 1, and
the spare flops capture D on every ``scan_clk`` edge and reach only the D logic of ``u_csr.error_count[4]``), the
timing of the new paths (hold slack at least 24.7 ps at FF and setup slack at least 560.9 ps at SS, in both
modes, from the review's timing run on the routed release 1.2 database with the parasitics that the sign-off
command extracted from it), the cycle in which ``TAG_DROPS`` changes (two to five edges after ``GROUPS_SENT``),
drops in different lanes, the drop of lane 3 on the next swap, ``COUNT_CLEAR`` and W1C of ``ERR`` between two
drops and on the edge of the count, ``rst_rd_n`` and the FIFO's reset handshake in a group's writes, and the
counter at 0xFFFF.

Review of the 1,200 MHz grade
-----------------------------

Seven findings on the plan of the 1,200 MHz grade (release 2.0), found by reading the requirements, the plan
with its section on the grade, the grade's limits, the interface specification, the offset table and the bench
against the grade's budgets. Each row names the fix and the run that covers it; the runs are in ``runs/`` and
``doc/plan.rst``, The 1,200 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench builds ``core_clk`` from two half periods with 1 ps precision: at 0.8333 ns the half period
       runs as 417 ps, the bench's 2-period ``mask_clk`` check sees 1.668 ns against 1.6666 ns (1.4 ps outside
       its 1 ps tolerance) in every run, and the cycle count drifts by one every 1,190 cycles.
     - serious
     - The grade is constrained and simulated at 0.832 ns (``design_1200.json``,
       ``constraints/cec_1200_*.sdc``), under the locked bound of 0.8333 ns.
     - ``signoff run signoff/cec_1200.toml --only lock,design,bench``: 16 of 16 items passed on release 1.2's
       RTL and on the grade's RTL
   * - G2
     - Core and cfg periods that are not exactly 2:1 (833.3 and 1,666.7 ps) put the second core edge 0.1 ps
       before the cfg edge; the timer finds no common period and times every core-to-cfg path against 0.1 ps.
     - serious
     - ``cfg_clk`` is exactly twice the core period in the SDC (1,664 ps).
     - ``runs/grade_1200_trial.rst``: core to cfg +438.0 ps at placement, captured one core period after the
       launch
   * - G3
     - ``scan_clk`` at 10 ns in the constraints and 8.33 ns in the bench (ten core periods) breaks the design
       check that some run applies each clock's period within 1%.
     - serious
     - ``scan_clk`` is constrained and stated at 8.32 ns for the grade (``constraints/cec_1200_shift.sdc``,
       ``design_1200.json``); the tester budget is a fifth of it.
     - ``signoff run signoff/cec_1200.toml --only lock,design,bench``: design 14 of 14 items passed
   * - G4
     - The locked bench fixes the strobe latency (7 to 10 cycles by divider phase), the group start and the
       cycles in which payload may be accepted; one more stage on the strobe chain or a second register on
       ``tg_*`` fails every run that sends a group.
     - serious
     - The strobe chain keeps its cycle counts. The one RTL change of the grade is an input register on the
       mask stream, with ``ms_tready`` decoded from the parser's next state, so acceptance is unchanged but for
       one case stated in ``doc/interface.rst``.
     - Locked bench runs pass at 0.832 ns and 1.0 ns on the grade's RTL (``--only lock,design,bench`` of both
       levels); coverage 100% lines and branches, mutants 28 of 30 and 20 of 20 at both levels (survivor 4 in
       the ready decode, caught by ``make loader-ready``)
   * - G5
     - Setup into the macros keeps about +15 ps at 832 ps with release 1.2's offsets (55 to 80 ps early),
       against about +140 ps out of them.
     - serious
     - The SRAM schedule aims at 30 ps early at sign-off (window 15 to 45 ps), from the trial's paths into and
       out of the macros; hold into the macros is paid with hold buffers.
     - The offset table of the clock report at both grades, with setup and hold slack into and out of each
       macro at SS and FF (``runs/release_2_0.rst``, run C: all 18 pins 21.3 to 42.3 ps early at SS; setup into
       the macros +226.1 ps at 1.0 ns and +58.1 ps at 0.832 ns by the class report, hold into them +7.3 ps at FF;
       run B had six pins outside the window, closed by the timed trims of ``flow/cts.tcl``)
   * - G6
     - The tag FIFO's crossing bound of 1,000 ps lets two Gray steps of the write pointer overlap at the
       reader when the core edges are 832 ps apart.
     - serious
     - The crossing bound is one core period of the grade (``set_max_delay $core_period`` in
       ``constraints/cec_func.sdc``, 832 ps at the grade).
     - The ``cec_1200`` SDC and its sign-off run (``runs/release_2_0.rst``, run C: ``exceptions``, ``crossings``
       and ``slack`` pass, ``SIGNOFF PASS``)
   * - G7
     - The outline of level ``cec`` was set by 56% starting utilization of its freeze netlist; the grade's
       netlist cannot grow the die.
     - minor
     - The die binds; the grade reports its own starting utilization against 56%.
     - Floorplan of the grade's netlist on the freeze outline: 56.08% (``runs/release_2_0.rst``, runs B and C; the
       first release run sized the core from the netlist and failed the die-area goal, fixed in
       ``flow/floorplan.tcl``); ``runs/grade_1200_trial.rst``: 55.99% for release 1.2's netlist

Review of the power recovery
----------------------------

Four findings on the power recovery plan of release 2.1 (``doc/plan.rst``, Power recovery), found by reading the
requirements and the plan against release 2.0's RTL, clock tree stage and run record. Each row names the fix and
the test or run that covers it; the release run is in ``runs/release_2_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The project's gate wrapper is an ICGx1: into a 25 fF macro clock pin it gives about 150 ps of delay and
       310 ps of slew at SS (the macro is characterized to 227 ps), the flow keeps ICG cells out of resizing,
       and each enable would lose about 150 ps against ``ce_in``.
     - serious
     - A macro gate of its own, ``cec_macro_icg`` (ICGx8DC), placed at the macro's clock pin as its hang point,
       with sizing steps of its own in the clock tree stage; the enable's cost is the gate's delay plus the
       setup difference, measured.
     - The gate enable class of ``flow/path_classes.tcl`` and the offset table of the clock report with each
       macro's gate (``runs/release_2_1.rst``: gates ICGx4DC to ICGx8DC, 18 pins 27.9 to 39.8 ps early at SS;
       enables +53.4 ps setup at 0.832 ns, +66.4 ps hold at FF)
   * - P2
     - A register group with a synchronous reset, gated by its load enable alone, keeps its value through a
       reset (``fill_word`` counts on ``fill_we``, which reset holds at 0).
     - serious
     - Only the tag FIFO's words are gated; they have no reset. Registers with a synchronous reset are not
       gated.
     - The RTL (``rtl/cec_tag_fifo.sv``); the locked bench's reset runs and the four-state check (release run:
       bench 16 of 16 at both levels, ``XPROP PASS``)
   * - P3
     - Nothing judges the power target: the power check passes on annotation, a positive total and the period.
     - serious
     - Goals on ``power_mw`` in ``signoff/cec.toml`` (90 mW) and ``signoff/cec_1200.toml`` (108 mW), outside the
       locked limits.
     - ``make signoff`` at both levels (``runs/release_2_1.rst``: ``goals`` pass with 76.1 and 91.0 mW)
   * - P4
     - With the test enable tied off, the gate's enable is the functional ``ce``, an OR of scan flip-flops: in
       shift a bank takes ``scan_clk`` edges and ``we`` writes shifted data at shifted addresses (release 2.0's
       store is overwritten in shift too).
     - serious
     - The enable is ``ce && !test_mode``, so every macro gate is closed in test; ``doc/interface.rst`` states
       that the store keeps its contents through scan test.
     - The store-keep scan test on the final netlist, seen to fail with the gates held open in test
       (``runs/store_keep_2_1.rst``; leaving test still writes the store, so a reload is specified)
