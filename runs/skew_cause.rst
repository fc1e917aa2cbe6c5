Core skew and hold buffers from release 1.0 to release 1.1
==========================================================

From the release 1.0 run to the release 1.1 run the core tree's skew at SS rose from 33.1 to 41.9 ps, and the
functional hold stages inserted 1,998 buffers instead of 1,352 (the first two-corner session found 853 endpoints
against 482). Up to placement the two runs differ only by the spare groups: ``1_synth.v`` and ``3_pdn.odb`` of
the two builds are the same files, and ``flow/place.tcl`` sources ``flow/spares.tcl`` before global placement.
The skew and the hold count have different causes. Most of the skew rise comes from one register that the tree builder hung
on a branch net in the new placement. Most of the hold rise comes from the 76 spare clock pins, which change the
register tree enough for three hand-set steps of ``flow/cts.tcl`` to land on the other side of a threshold.

What was compared
-----------------

The clock tree stage database (``4_2_cts.odb``) of each release run was timed again in a session set up as the
first hold session sets it up (placement parasitics, both corners, ``scan_en`` and ``test_mode`` free), and
every clock pin of ``core_clk`` and every hold endpoint under 40 ps was written out with its tree net, depth,
clock gate, arrivals and clock skew. An endpoint under the session's 5 ps margin counts as one that needs repair,
which gives 482 and 853 endpoints, as the repair logs do. The one-corner FF session was timed on ``4_2_hold.odb``
in the same way. The final databases were timed at SS with sign-off's SPEF, each latency the midpoint of the early
and late arrival as in the clock report, which gives the report's 33.1 and 41.9 ps with its earliest and latest
pins. Cell places were read from ``4_place.odb``.

The tree builder's own lines show the spare sinks in the register tree::

   release 1.0   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 3954 sinks.
                 [INFO CTS-0019]  Total number of sinks after clustering: 511.
                 [INFO CTS-0018]     Created 590 clock buffers.
                 [INFO CTS-0012]     Minimum number of buffers in the clock path: 6.
   release 1.1   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 4030 sinks.
                 [INFO CTS-0019]  Total number of sinks after clustering: 526.
                 [INFO CTS-0018]     Created 604 clock buffers.
                 [INFO CTS-0012]     Minimum number of buffers in the clock path: 5.

and the hand-set steps after it::

   release 1.0   cts: gate round 1, worst group 38.6 ps from the mean 341.1 ps, 9 moved up, 5 delayed
                 cts: divider leads the core mean by 149.3 ps, 4 delay buffers
                 cts: u_schedule.u_sch1.u_macro/clk at 251.6 ps, 89.5 ahead of the register mean
   release 1.1   cts: gate round 1, worst group 31.4 ps from the mean 343.9 ps, 12 moved up, 6 delayed
                 cts: divider leads the core mean by 151.6 ps, 4 delay buffers
                 cts: divider leads the core mean by 132.1 ps, 5 delay buffers
                 cts: u_schedule.u_sch1.u_macro/clk at 303.7 ps, 40.1 ahead of the register mean

Experiments
-----------

Each experiment ran ``flow/cts.tcl`` and then ``flow/cts_hold.tcl`` twice (both corners, then FF alone) from a
``git archive`` of ``091a342``, at 4 threads, in ``/var/cache/cec-h-skew``, for example::

   FLOW_DIR=flow BUILD_DIR=<run>/cec DESIGN_TOP=cec THREADS=4 FLOW_SDC=constraints/cec_func.sdc \
       openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl
   HOLD_INPUT=4_2_cts.odb HOLD_OUTPUT=4_2_hold.odb ... flow/cts_hold.tcl
   FLOW_CORNERS=FF HOLD_INPUT=4_2_hold.odb HOLD_OUTPUT=4_2_hold_FF.odb ... flow/cts_hold.tcl

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Input and change
     - Wall time
   * - control
     - release 1.1's ``4_1_scan.odb`` as it was
     - 9 min 19 s
   * - experiment 1
     - the same database with the 76 spare ``CLK`` pins disconnected, nothing else changed; tests whether
       the spare sinks, rather than the placement, set the release 1.1 figures
     - 9 min 33 s
   * - experiment 2
     - the database of experiment 1, with a copy of ``cts.tcl`` that connects each spare ``CLK`` pin to the
       nearest register leaf buffer right after the tree builder, before the hand-set steps; tests whether
       the spares can stay on the tree at the hold cost of experiment 1
     - 10 min 12 s

The control reproduced the release 1.1 run exactly (the same ``4_2_cts_clocks.rpt``, 853 endpoints, 980 and
1,017 buffers), so 4 threads change nothing. Experiment 1 was run twice, the second time by mistake in place of
experiment 2, and gave identical logs, so the stage is deterministic.

Results
-------

Clock tree figures are at SS, late arrival, placement parasitics, over the core registers without the macros,
the divider and the ``mask_clk`` register. The hold sessions of the release runs come from their logs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.0
     - Release 1.1
     - Experiment 1
     - Experiment 2
   * - register sinks given to the tree builder
     - 3,954
     - 4,030
     - 3,954
     - 3,954 (+76 hung)
   * - register clusters / clock buffers created
     - 511 / 590
     - 526 / 604
     - 512 / 590
     - 512 / 590
   * - register mean / skew
     - 336.3 / 38.8
     - 341.3 / 57.9
     - 337.4 / 48.1
     - 337.5 / 52.6
   * - skew without ``lane[2].u_lane.u_rotate.first[24]``
     - 38.8
     - 41.1
     - 40.0
     - 44.5
   * - lane 2 shift gate group against the mean
     - -9.5
     - +10.7
     - -9.9
     - -10.0
   * - delay buffers at the divider
     - 4
     - 5
     - 4
     - 4
   * - ``u_sch1`` ahead of the register mean
     - 89.5
     - 40.1
     - 89.5
     - 89.5
   * - first session: endpoints / buffers
     - 482 / 608
     - 853 / 980
     - 559 / 693
     - 560 / 697
   * - FF session: endpoints / buffers
     - 281 / 743
     - 281 / 1,017
     - 289 / 845
     - 286 / 843
   * - buffers of the two sessions
     - 1,351
     - 1,997
     - 1,538
     - 1,540

Endpoints under the 5 ps margin in the first session, by path (registers of every lane together):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Path
     - Release 1.0
     - Release 1.1
     - Experiment 1
     - Experiment 2
   * - row buffer fill register to shift register, ``D``
     - 6
     - 304
     - 95
     - 95
   * - row buffer fill register to shift register, ``SI``
     - 27
     - 97
     - 43
     - 43
   * - row buffer fill register to ``beat_word``, ``D``
     - 0
     - 21
     - 2
     - 2
   * - ``ms_tdata`` to ``u_lane.wr_data``, ``D``
     - 27
     - 51
     - 25
     - 26
   * - ``u_schedule.stage_data`` to ``u_sch1``
     - 0
     - 14
     - 0
     - 0
   * - all
     - 482
     - 853
     - 559
     - 560
   * - of them in the row buffers of lane 2 / lane 3
     - 91 / 79
     - 329 / 177
     - 80 / 175
     - 80 / 175

Diagnosis
---------

*Skew.* On the release 1.1 run the earliest core register at sign-off is ``lane[2].u_lane.u_rotate.first[24]``
at 260.0 ps, 7.5 ps ahead of the next one (267.5 ps). The tree builder left it on the branch net
``clknet_6_51_0_core_clock_regs``, one level above the leaves (five buffers instead of six), although 19 other
registers stand within 5 um of it. Without it the skew is 34.4 ps against 33.1 ps, so 7.5 of the 8.8 ps come from
this one pin. It is on the same branch net in experiments 1 and 2, so it comes with the placement, not with the
spare clock pins. The spares are at neither end: at sign-off they lie between 281.2 and 301.9 ps (the latest
register is at 302.0 ps), and the skew without them is still 41.9 ps.

*Hold, first session.* The rise is in the row buffers of lanes 2 and 3, on the paths from the fill registers
(behind the ten ``g_fill`` clock gates of a lane) to the shift register (behind ``u_shift_icg``). Their data
arrival did not change (median 234.6 and 233.9 ps at FF in lane 2), but the clock skew of the paths into the
shift register's ``D`` pins moved from -48.5 to -63.4 ps in lane 2 and from -53.0 to -61.6 ps in lane 3, and
304 of these endpoints fell below the margin, none of them by more than 6 ps. The gate step in ``cts.tcl``
treats a gate group within 15 ps of the core mean as balanced. In lane 2 the shift group ended 10.7 ps after the
mean and the fill groups up to 14.0 ps before it, where release 1.0 had the shift group 9.5 ps before the mean;
both lie inside the window. With the spare clock pins off the tree (experiment 1) lane 2's shift group returns
to -9.9 ps, and the ``u_sch1`` write data and the ``ms_tdata`` inputs return to the release 1.0 counts. Lane 2 has
268 fill-to-shift endpoints under the margin on release 1.1 and none on release 1.0 or in experiment 1. Lane 3
has 133 on release 1.1 and in both experiments, against 11 on release 1.0, so its rise comes with the placement.

*Hold, FF session.* The endpoints are the same 281 core-to-bond paths, but they needed 10.1 ns of delay in all
against 6.7 ns. The 76 spare sinks added 14 leaf clusters and made the register tree about 4 ps slower (mean
341.3 against 337.4 ps in experiment 1), so after four delay buffers the divider still led the core mean by
151.6 ps against the 150 ps cap and took a fifth. The bond tree then came 15.3 ps later at FF than on release 1.0
(240.5 against 225.2 ps) and 9.6 ps later than in experiment 1 (230.9 ps).

*Placement.* The groups do not crowd the cells around them: the density of other cells in a 5 um square around
a group centre is 0.31 against 0.34 at the same places on release 1.0, and in a 20 um square 0.23 in both. Every
register moved, by a median of 4.2 um, whether it lies within 5 um of a group (4.4 um) or 10 to 20 um from one
(4.2 um). The fixed groups placed ahead of global placement shift the whole placement, and the tree built on it
differs everywhere.

Of the 646 extra buffers of the functional hold stages, the spare clock pins account for about 460 (experiment 1
against release 1.1) and the new placement for about 190 (experiment 1 against release 1.0). The spare sinks
act through the hand-set steps, not through their own timing: each step moves in whole buffers or taps, and the
4 ps change of the tree decided how three of them came out. Experiment 1 also brings the SRAM pins that are open
in the README back into their window (``u_sch1`` 89.5 ps ahead, ``lane[0]``'s ``u_rcp0`` and ``u_rcp2`` 87.9 and
79.8 ps, against 40.1 and 48.6 ps on release 1.1).

In experiment 2 the spares, hung on their nearest leaf after the tree builder, keep experiment 1's hold figures
(560 endpoints, 1,540 buffers). The 297 registers on the 44 leaves that took a spare came 1.1 ps later on
average. The largest move, 11.2 ps, was on the four registers of ``clknet_leaf_136_core_clock_regs``, which took
eight spares, among them the north groups 06 and 11 at 43 to 62 um from its buffer. The north groups 05 and 09,
17 to 21 um from their leaf buffers, became the latest pins (366.7 ps against 362.2 ps in experiment 1), which
adds 4.5 ps of skew.

What was not checked
--------------------

- Experiments 1 and 2 stopped after the FF hold session; they were not routed, so their skew is known at the
  clock tree stage only, not at sign-off. The SS hold session, the shift-mode stage and the routed ECO were not
  run for them.
- Each configuration is one deterministic run. How far other small changes of the register tree move the three
  hand-set steps was not measured, so the split of about 460 and 190 buffers holds for this placement only.
- Why the tree builder left the rotate register on a branch net was not traced inside the tool.
- A hang of the far north groups through a buffer of their own, and a gate step that balances each lane's fill
  gates against its shift gate, were not run.
- The spare flip-flops' clock power was not measured.
