The 1,200 MHz grade: trial at 0.832 ns
=====================================

Release 1.2's RTL (commit ``1052636``), synthesized and placed by the flow at a core period of 832 ps, to
measure the gap of the grade before any change. Run on 2026-12-26 in the development build:

.. code-block:: text

   make place THREADS=8          # CORE_PERIOD_PS 832, FLOW_SDC constraints/cec_1200_func.sdc
   FLOW_CORNERS=SS REPORT_STAGE=4_place REPORT_PARASITICS=placement REPORT_LABEL=trial \
       openroad ... flow/path_classes.tcl

What the trial holds: the scan flops (``flow/scan_replace.tcl`` at the floorplan), the RTL's clock gates, 5%
on-chip variation (``set_timing_derate`` 0.95/1.05, 10% on the macros), 30 ps setup uncertainty, the port
budgets of the grade's SDC (west stream 450 ps and strobes 550 ps before the 832 ps edge, AXI 1.0 ns at
1.664 ns). Clocks are ideal (the stage is before the clock trees) and wires are placement estimates at SS.

- Synthesis: 33,366 cells, 16,652.6 um2. ABC's delay target moved from 1000 to 832 ps, and the netlist
  came out byte for byte equal to release 1.2's (``cmp`` of the two ``1_synth.v``), so the trial measures
  release 1.2's netlist as it is.
- Starting utilization on level ``cec``'s outline (194.994 x 162.540 um core): 55.99% at the floorplan
  (5,651.6 um2 of cells, 156.4 of taps, 11,938.1 of macros in 31,694.3 um2), 56.26% after placement and
  repair_design (38,898 instances).
- Worst setup by clock at SS after placement: ``core_clk`` +0.1 ps, ``cfg_clk`` +123.9, ``bond_clk``
  +368.8, ``mask_clk`` +700.5, ``rd_clk`` +808.3; no failing endpoint.

Worst setup path of each class
------------------------------

Written by ``flow/path_classes.tcl`` (``build/cec/reports/trial_classes_SS.rst`` and ``.rpt``). Cell delay is
the sum of the steps that end on a cell's output, wire delay the steps that end on an input pin or an output
port; the launch (clock to the register or the port's input delay) is outside both. The last column is the
same script on release 1.1's placed database (``4_place.odb`` of the release 1.2 run's base) with the 1.0 ns
constraints, for comparison.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 6 35 10

   * - Class
     - Slack at 0.832 ns (ps)
     - Cell delay (ps)
     - Wire delay (ps)
     - Cells
     - Worst path at 0.832 ns (start -> end)
     - Slack at 1.0 ns, release 1.1 placement (ps)
   * - west_stream: west stream inputs (ms_tdata, ms_tvalid, ms_tlast) into their first register
     - +0.1
     - 316.3
     - 3.5
     - 8
     - ``ms_tdata[17]`` -> ``u_loader.state[1]$_DFF_P_/D``
     - +63.8
   * - west_strobes: strobe inputs tg_sof, tg_grp
     - +67.1
     - 115.0
     - 33.2
     - 3
     - ``tg_sof`` -> ``u_sequencer.sof_sample$_SDFF_PP0_/D``
     - +254.0
   * - stream_ready: ms_tready output
     - +87.5
     - 254.6
     - 9.9
     - 5
     - ``u_rst_core.stages[1]$_DFF_P_/QN`` -> ``ms_tready``
     - +244.3
   * - loader: registers into the loader
     - +202.6
     - 523.0
     - 33.5
     - 8
     - ``u_sequencer.sof_sample$_SDFF_PP0_/QN`` -> ``u_loader.window$_SDFF_PP1_/D``
     - +355.3
   * - into_macros: registers into the macros' inputs
     - +181.6
     - 515.1
     - 50.3
     - 9
     - ``lane[0].u_lane.lane_restart$_SDFF_PP0_/QN`` -> ``lane[3].u_lane.u_rcp1.u_macro/addr_in[1]``
     - +301.3
   * - out_of_macros: macro outputs into registers
     - +153.7
     - 512.2
     - 117.0
     - 8
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.row_index[56]$_DFFE_PP_/D``
     - +234.7
   * - pointer_loop: recipe macro output to recipe macro inputs (pointer loop)
     - +218.6
     - 479.4
     - 49.0
     - 7
     - ``lane[1].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[1].u_lane.u_rcp1.u_macro/ce_in``
     - +337.6
   * - rotate_scramble: into rotate and scramble registers
     - +186.3
     - 528.7
     - 58.7
     - 8
     - ``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` -> ``lane[0].u_lane.scramble[25]$_DFFE_PP_/D``
     - +234.7
   * - transport_north: transport registers and fill buffers
     - +171.0
     - 550.4
     - 47.6
     - 8
     - ``u_rst_core.stages[1]$_DFF_P_/QN`` -> ``lane[2].fill_we$_SDFF_PP0_/D``
     - +402.2
   * - swap_shift_load: swap into the shift halves and row clock gates
     - +220.6
     - 458.3
     - 87.9
     - 8
     - ``lane[0].u_rowbuf.swap_registered$_SDFF_PP0_/QN`` -> ``lane[1].u_rowbuf.beat_word[1]$_DFF_P_/D``
     - +317.8
   * - axi_inputs: AXI inputs at cfg_clk (1.664 ns)
     - +123.9
     - 472.0
     - 14.9
     - 9
     - ``cfg_araddr[11]`` -> ``cfg_rresp[1]$_DFFE_PP_/D``
     - +411.6
   * - axi_outputs: AXI outputs at cfg_clk (1.664 ns)
     - +417.5
     - 210.6
     - 5.9
     - 4
     - ``u_rst_cfg.stages[1]$_DFF_P_/QN`` -> ``cfg_arready``
     - +706.9
   * - core_to_cfg: core_clk registers into cfg_clk registers
     - +438.0
     - 325.5
     - 1.7
     - 8
     - ``u_csr.error_count[1][0]$_SDFFCE_PN0P_/QN`` -> ``cfg_rdata[0]$_SDFFCE_PN0P_/D``
     - +666.1
   * - cfg_to_core: cfg_clk registers into core_clk registers
     - +219.0
     - 532.1
     - 22.7
     - 9
     - ``enable$_SDFFE_PP0P_/QN`` -> ``lane_base[16]$_DFFE_PP_/D``
     - +385.8
   * - bond_mask: into the bond registers and the mask bus
     - +165.2
     - 553.6
     - 63.4
     - 10
     - ``u_rst_core.stages[1]$_DFF_P_/QN`` -> ``u_bond.beat_valid$_SDFFCE_PP0P_/D``
     - +394.7
   * - all: every path
     - +0.1
     - 316.3
     - 3.5
     - 8
     - ``ms_tdata[17]`` -> ``u_loader.state[1]$_DFF_P_/D``
     - +63.8

The west stream path, the one class without margin:

.. code-block:: text

   Startpoint: ms_tdata[17] (input port clocked by core_clk)
   Endpoint: u_loader.state[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock core_clk (rise edge)
      0.00    0.00   clock network delay (ideal)
    450.00  450.00 v input external delay
      3.79  453.79 v ms_tdata[17] (in)
      0.00  453.79 v input40/A (BUFx2_ASAP7_75t_L)
     35.74  489.53 v input40/Y (BUFx2_ASAP7_75t_L)
      1.16  490.69 v place3390/A (BUFx2_ASAP7_75t_L)
     31.83  522.52 v place3390/Y (BUFx2_ASAP7_75t_L)
      0.03  522.55 v _54130_/B (OR4x1_ASAP7_75t_L)
     41.25  563.80 v _54130_/Y (OR4x1_ASAP7_75t_L)
      0.03  563.83 v _54131_/B1 (AO32x1_ASAP7_75t_L)
     41.02  604.85 v _54131_/Y (AO32x1_ASAP7_75t_L)
      0.11  604.96 v _54142_/C (OR4x1_ASAP7_75t_L)
     46.26  651.23 v _54142_/Y (OR4x1_ASAP7_75t_L)
      0.08  651.31 v _54143_/B1 (OA33x2_ASAP7_75t_L)
     47.72  699.03 v _54143_/Y (OA33x2_ASAP7_75t_L)
      0.10  699.13 v _54452_/B (NAND2x1_ASAP7_75t_L)
     35.89  735.01 ^ _54452_/Y (NAND2x1_ASAP7_75t_L)
      1.94  736.95 ^ _54453_/B3 (AO33x2_ASAP7_75t_L)
     36.55  773.50 ^ _54453_/Y (AO33x2_ASAP7_75t_L)
      0.03  773.53 ^ u_loader.state[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            773.53   data arrival time
   
    832.00  832.00   clock core_clk (rise edge)
      0.00  832.00   clock network delay (ideal)
    -30.00  802.00   clock uncertainty
      0.00  802.00   clock reconvergence pessimism
            802.00 ^ u_loader.state[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -28.35  773.65   library setup time
            773.65   data required time
   ---------------------------------------------------------
            773.65   data required time
           -773.53   data arrival time
   ---------------------------------------------------------
              0.12   slack (MET)

Reading
-------

- With ideal clocks every class but the west stream keeps 67 ps or more at 0.832 ns. The west stream inputs
  end 0.1 ps above zero through eight cells of the loader's header check (an 8-bit plus 9-bit add, its
  compare with 256, the kind decode and the state's next value), with 3.5 ps of wire: the logic after the
  port, not its placement, takes the 352 ps that the 450 ps budget leaves.
- Release 1.1 shows what the clock tree and the routed wires take from this class: its placement left
  +63.8 ps on the same path class at 1.0 ns, its sign-off +24.6 ps (release 1.2's sign-off, same figure), a
  loss of 39 ps. Taken at 0.832 ns, the west stream would end near -39 ps, and the strobes (+67.1) and
  ``ms_tready`` (+87.5) near +28 and +48 ps.
- Into the macros +181.6 ps and out of them +153.7 ps with ideal clocks. Release 1.2 hangs the macros 29 to
  71 ps before the register mean at sign-off, which takes that much from the paths into them and gives it to
  the paths out of them; at 0.832 ns the schedule is derived again from these two figures (``doc/plan.rst``,
  The 1,200 MHz grade).
- Core to cfg paths are timed against the common period of the 832 and 1,664 ps clocks (+438.0 ps, the
  capture one core period after the launch), not against 0.1 ps.

After the changes
-----------------

With the loader's input register (``88788c0``) every class kept +80.8 ps or more at placement (``ms_tready``
+80.8, strobes +97.1, west stream +148.1). The classes of the release runs at each stage, and on the final
database at both grades, are in ``runs/release_2_0.rst``.
