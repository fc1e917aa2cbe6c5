Runs
====

One row for each run that decided something. Setup slacks are in ps at SS for ``core_clk`` (``func`` mode), hold at the worst corner;
placement runs use ideal clocks and estimated parasitics.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 10 10 10 10 10 16

   * - Run
     - Stage reached
     - Commit
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``first_placement.rst`` (COLS 512)
     - placement
     - ``1520338``
     - +95.8
     - 0
     - not run
     - not run
     - not run
     - 5,129
   * - ``placement_cols640.rst``
     - placement
     - ``f544cba``
     - +91.3
     - 0
     - not run
     - not run
     - not run
     - 5,645
   * - ``route_trial.rst``
     - detailed route
     - ``7d6fd9f`` with changes
     - +32.4
     - 0
     - -94.9 (shift), -1.3 (func)
     - 0
     - 8
     - 6,604
   * - ``second_pass_grt.rst``
     - global route
     - ``f20575f``
     - +1.5
     - 0
     - -44.7 (func FF)
     - 0
     - not run
     - 6,632
   * - ``routed_gds.rst``
     - GDS
     - ``91325d2`` with changes
     - +41.1
     - 0
     - -11.1 (shift), -2.2 (func)
     - 0
     - 8
     - 6,685
   * - ``third_pass.rst``, before the ECO
     - detailed route
     - ``ce6637c``
     - +30.2
     - 0
     - -14.5 (shift SS)
     - 0
     - 0
     - 6,451
   * - ``third_pass.rst``, sign-off
     - GDS, ``SIGNOFF PASS``
     - ``44b6f8e``
     - +28.3
     - 0
     - +4.0 (func FF)
     - 0
     - 0
     - 6,496
   * - ``clean_runs.rst``, first clean run
     - GDS, ``SIGNOFF PASS``
     - ``fd52fd5``
     - +32.0
     - 0
     - +2.9 (func FF)
     - 0
     - 0
     - 6,532
   * - ``clean_runs.rst``, clean run with the SRAM schedule
     - GDS, ``SIGNOFF PASS``, hand-off
     - ``b017f18``
     - +24.9
     - 0
     - +3.1 (func FF)
     - 0
     - 0
     - 6,498
   * - ``clean_runs.rst``, trial runs of the SRAM aim
     - clock tree (stopped)
     - ``eaf053f``, ``4ccb426``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``clean_runs.rst``, release run
     - GDS, ``SIGNOFF PASS``, hand-off
     - ``b49d5bd``
     - +24.7
     - 0
     - +2.9 (func FF)
     - 0
     - 0
     - 6,500
   * - ``release_1_1.rst``, trial run with spares
     - GDS, ``SIGNOFF FAIL`` (electrical)
     - work folder, ``1bbf47c`` with an earlier ``flow/spares.tcl``
     - +16.3
     - 0
     - +1.0 (func FF)
     - 0
     - 0
     - 6,574
   * - ``release_1_1.rst``, first clean run of release 1.1
     - GDS, ``SIGNOFF FAIL`` (clocks), hand-off
     - ``7270f6a``
     - +23.0
     - 0
     - +3.3 (func FF)
     - 0
     - 0
     - 6,598
   * - ``release_1_1.rst``, release 1.1 run
     - GDS, ``SIGNOFF PASS``, hand-off
     - ``091a342``
     - +24.6
     - 0
     - +3.6 (shift SS)
     - 0
     - 0
     - 6,598
   * - ``skew_cause.rst``, control and experiments 1 and 2 (spare clock pins off the tree; hung after it)
     - first two hold sessions
     - work folders of ``091a342``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``release_1_2.rst``, trial ECO on the release 1.1 run's database
     - GDS, ``SIGNOFF PASS``
     - work folder, ``eco/group_drops.eco`` before ``a1cfe42``
     - +24.6
     - 0
     - +3.8 (func FF)
     - 0
     - 0
     - 6,598
   * - ``release_1_2.rst``, release 1.2 run
     - GDS, ``SIGNOFF PASS``, hand-off
     - ``7cb6017``
     - +24.6
     - 0
     - +3.8 (func FF)
     - 0
     - 0
     - 6,598
   * - ``eco_nets.rst``, release 1.2's patch again on release 1.1's base with the changed ECO stage
     - GDS (frozen, lvs, drc, routing pass)
     - work folder, ``flow/spare_eco.tcl`` of ``484375b``
     - not run
     - not run
     - not run
     - 0
     - 0
     - 6,598
   * - ``grade_1200_trial.rst``, release 1.2's netlist at 832 ps
     - placement
     - ``707afca``
     - +0.1
     - 0
     - not run
     - not run
     - not run
     - 5,735
   * - ``grade_1200_trial.rst``, the grade's loader at 832 ps
     - placement
     - ``88788c0``
     - +80.8
     - 0
     - not run
     - not run
     - not run
     - 5,756
   * - ``release_2_0.rst``, run A' (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF FAIL`` (goals: die area), own checks pass
     - ``12f47e4``
     - +14.8 (0.832 ns)
     - 0
     - +2.3 (func FF)
     - 0
     - 0
     - 6,611
   * - ``release_2_0.rst``, run B, resumed from its ECO stage (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF FAIL`` (electrical: one pin's slew)
     - ``d139360``, ``954f0f6`` from the ECO stage
     - +15.7 (0.832 ns)
     - 0
     - +2.4 (func FF)
     - 0
     - 0
     - 6,613
   * - ``release_2_0.rst``, run C, the release run (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF PASS`` at both levels, own checks and hand-off pass
     - ``20147db``
     - +16.0 (0.832 ns)
     - 0
     - +0.2 (func and shift FF)
     - 0
     - 0
     - 6,610
   * - ``sram_offset_loss.rst``, probe sessions on run C's databases (SRAM offsets pin by pin)
     - not a run
     - ``20147db``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``sram_offset_loss.rst``, the gated RTL's clock tree, hold and global route stages (work folder)
     - global route; detailed route stopped
     - ``e8343be`` (RTL of ``190ce7a``)
     - +3.9 (0.832 ns, global route)
     - 0
     - +1.3 (func FF, global route)
     - not run
     - not run
     - not run
   * - ``release_2_1.rst``, trial: clock tree stage with the decode pipeline gates (work folder)
     - clock tree
     - ``3f8f401`` with the stage of ``e8343be``
     - +4.3 (0.832 ns, placement)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``release_2_1.rst``, trial: the same stage without them (work folder)
     - clock tree
     - ``0b413fd`` with the stage of ``e8343be``
     - +8.7 (0.832 ns, placement)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``release_2_1.rst``, the release run (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF PASS`` at both levels; own checks fail (mask bus launch skew at the ports)
     - ``79f93d5``
     - +34.3 (0.832 ns)
     - 0
     - +3.7 (func and shift FF)
     - 0
     - 0
     - 6,537
   * - ``release_2_2.rst``, first start (stopped before its ECO stage)
     - detailed route
     - ``b1b196a``
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - ``release_2_2.rst``, start of ``df58504`` (stopped in its ECO stage: the bus pass took the idle flag for
       ``mask_valid``'s register)
     - ECO stage
     - ``df58504``
     - +18.7 (0.832 ns, routed, before the ECO)
     - not read
     - -21.4 (before the ECO)
     - 0
     - not read
     - not read
   * - ``release_2_2.rst``, run of ``1a09384`` in that folder (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF PASS`` at both levels; own checks fail (``core_clk`` insertion at the ``mask_clk`` register)
     - ``1a09384``
     - +18.5 (0.832 ns)
     - 0
     - +4.1 (func and shift FF)
     - 0
     - 0
     - 6,596
   * - ``release_2_2.rst``, the release run: ``1a09384`` from a new clone (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF PASS`` at both levels; own checks fail (``core_clk`` insertion at the ``mask_clk`` register)
     - ``1a09384``
     - +18.5 (0.832 ns)
     - 0
     - +4.1 (func and shift FF)
     - 0
     - 0
     - 6,596
   * - ``release_2_3.rst``, run A: ``cf3a47f`` from a new clone (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF PASS`` at both levels; own checks fail (``core_clk`` insertion at the ``mask_clk`` register);
       hand-off passes, its self-test's provoked failures on the console
     - ``cf3a47f``
     - +18.5 (0.832 ns)
     - 0
     - +4.1 (func and shift FF)
     - 0
     - 0
     - 6,596 (``runs/signoff.csv`` unchanged)
   * - ``release_2_3.rst``, hand-off and self-test of ``4412f81`` on run A's database
     - hand-off and self-test of both grades pass; no failure line on the console
     - ``4412f81``
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run A
   * - ``release_2_3.rst``, run B: ``4412f81`` from a new clone (``cec`` and ``cec_1200``)
     - GDS, ``SIGNOFF PASS`` at both levels; own checks running at landing (clock report fails the ``core_clk``
       insertion at the ``mask_clk`` register, 409.8 ps)
     - ``4412f81``
     - +20.5 (0.832 ns)
     - 0
     - +4.1 (func and shift FF)
     - 0
     - 0
     - 6,596
