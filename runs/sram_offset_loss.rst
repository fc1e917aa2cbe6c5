SRAM offsets between the clock tree stage and sign-off
======================================================

Release 2.0's SRAM clock pins lost 3.0 to 17.3 ps of their offset (mean 9.2 ps) between the clock tree stage and
the sign-off measure on run C (``runs/release_2_0.rst``), pin by pin, and the stage did not predict it. This
record finds the cause on run C's databases (commit ``20147db``) and gives the figures that set the stage's
prediction since release 2.1 (``flow/cts.tcl``, Hang the SRAM gates ahead of the register mean).

What was timed
--------------

Probe sessions in OpenROAD, one corner (SS) a session, the flow's SDC (``constraints/cec_1200_func.sdc``, 832 ps)
with the tree built, ``scan_en`` and ``test_mode`` free, propagated clocks:

- ``4_2_cts.odb`` and ``4_2_hold_SS.odb`` on placement parasitics, as the stages time them (clock wires with M5's
  figures);
- ``5_1_grt.odb`` with ``5_1_grt_SS.spef``, the global route stage's parasitics;
- ``6_final.odb`` with sign-off's ``build/signoff/cec/parasitics/SS.spef`` (the figures of the clock report's
  offset table: midpoint of the early and late arrival, against the mean of the core registers' midpoints).

For each macro clock pin the session read the early and late arrival at the pin, at the hang buffer's input and
output, at each trim and at the tree net (tap) that drives the path, and the register mean of the core tree;
and, walking the tree from the core mux, the sum of wire delays (load arrival less driver arrival, midpoints) on
the path to each macro pin and the mean of it over the core registers. A last session timed ``6_final.odb`` on
placement parasitics with the clock wires' resistance and capacitance scaled, to compare with the extracted
figures on the same netlist and placement.

Offsets pin by pin
------------------

Offsets in ps ahead of the register mean at SS. "Stage, late" is the figure that the clock tree stage judged
(late edges); every other column is the midpoint figure that the clock report measures. "Tap wire" is the
delay from the tap's driver to the hang path's first input; "mean less tap" is the register mean less the
tap driver's arrival.

.. list-table::
   :header-rows: 1

   * - Macro
     - Stage, late
     - Stage, midpoint
     - Hold SS
     - Global route
     - Sign-off
     - Loss
     - Loss, midpoints
     - Tap wire, stage / sign-off
     - Mean less tap, stage / sign-off
     - Tap driver
   * - lane[0].u_lane.u_dict
     - 42.2
     - 36.8
     - 37.4
     - 41.7
     - 38.0
     - 4.2
     - -1.2
     - 3.4 / 3.1
     - 119.3 / 119.2
     - ``clkbuf_leaf_1_core_clock``
   * - lane[0].u_lane.u_rcp0
     - 46.8
     - 40.6
     - 41.1
     - 46.0
     - 39.7
     - 7.1
     - 0.9
     - 27.4 / 17.8
     - 146.4 / 130.3
     - ``clkbuf_0_core_clock_regs``
   * - lane[0].u_lane.u_rcp1
     - 41.7
     - 36.4
     - 36.8
     - 41.4
     - 38.0
     - 3.7
     - -1.6
     - 3.7 / 3.4
     - 119.3 / 119.2
     - ``clkbuf_leaf_1_core_clock``
   * - lane[0].u_lane.u_rcp2
     - 40.2
     - 34.4
     - 35.2
     - 38.6
     - 30.3
     - 9.9
     - 4.1
     - 27.2 / 17.8
     - 146.4 / 130.3
     - ``clkbuf_0_core_clock_regs``
   * - lane[1].u_lane.u_dict
     - 42.8
     - 37.3
     - 37.7
     - 38.6
     - 35.0
     - 7.8
     - 2.3
     - 1.4 / 1.2
     - 115.4 / 112.0
     - ``delaybuf_13_core_clk``
   * - lane[1].u_lane.u_rcp0
     - 41.1
     - 35.4
     - 36.0
     - 34.5
     - 27.7
     - 13.4
     - 7.7
     - 1.7 / 1.1
     - 101.7 / 92.4
     - ``clkbuf_1_0_0_core_clock_regs``
   * - lane[1].u_lane.u_rcp1
     - 40.2
     - 35.0
     - 35.5
     - 39.6
     - 37.7
     - 2.5
     - -2.7
     - 5.0 / 3.8
     - 119.3 / 119.2
     - ``clkbuf_leaf_1_core_clock``
   * - lane[1].u_lane.u_rcp2
     - 41.0
     - 35.3
     - 36.0
     - 34.6
     - 27.7
     - 13.3
     - 7.6
     - 1.8 / 1.2
     - 101.7 / 92.4
     - ``clkbuf_1_0_0_core_clock_regs``
   * - lane[2].u_lane.u_dict
     - 46.2
     - 40.7
     - 41.5
     - 43.7
     - 40.4
     - 5.8
     - 0.3
     - 2.8 / 2.4
     - 122.4 / 120.5
     - ``clkbuf_leaf_5_core_clock``
   * - lane[2].u_lane.u_rcp0
     - 37.7
     - 32.1
     - 33.0
     - 31.2
     - 21.3
     - 16.4
     - 10.8
     - 7.6 / 6.2
     - 119.5 / 106.3
     - ``clkbuf_1_1_0_core_clock_regs``
   * - lane[2].u_lane.u_rcp1
     - 45.9
     - 40.4
     - 41.2
     - 44.4
     - 40.4
     - 5.5
     - 0.0
     - 3.0 / 2.5
     - 122.4 / 120.5
     - ``clkbuf_leaf_5_core_clock``
   * - lane[2].u_lane.u_rcp2
     - 37.7
     - 32.1
     - 33.3
     - 31.5
     - 21.7
     - 16.0
     - 10.4
     - 7.4 / 6.0
     - 119.5 / 106.3
     - ``clkbuf_1_1_0_core_clock_regs``
   * - lane[3].u_lane.u_dict
     - 43.4
     - 38.1
     - 39.1
     - 41.6
     - 39.5
     - 3.9
     - -1.4
     - 4.9 / 3.1
     - 122.4 / 120.5
     - ``clkbuf_leaf_5_core_clock``
   * - lane[3].u_lane.u_rcp0
     - 39.6
     - 34.0
     - 35.3
     - 36.8
     - 28.7
     - 10.9
     - 5.3
     - 13.8 / 9.4
     - 119.5 / 106.3
     - ``clkbuf_1_1_0_core_clock_regs``
   * - lane[3].u_lane.u_rcp1
     - 43.7
     - 38.3
     - 39.2
     - 42.8
     - 39.9
     - 3.8
     - -1.6
     - 4.8 / 2.9
     - 122.4 / 120.5
     - ``clkbuf_leaf_5_core_clock``
   * - lane[3].u_lane.u_rcp2
     - 46.7
     - 41.0
     - 42.0
     - 44.2
     - 42.3
     - 4.4
     - -1.3
     - 1.7 / 1.3
     - 119.3 / 119.7
     - ``clkbuf_leaf_10_core_clock``
   * - u_schedule.u_sch0
     - 37.4
     - 31.8
     - 32.1
     - 34.5
     - 27.2
     - 10.2
     - 4.6
     - 29.7 / 20.2
     - 146.4 / 130.3
     - ``clkbuf_0_core_clock_regs``
   * - u_schedule.u_sch1
     - 40.5
     - 35.1
     - 35.6
     - 35.2
     - 28.0
     - 12.5
     - 7.1
     - 9.8 / 8.5
     - 101.7 / 92.4
     - ``clkbuf_1_0_0_core_clock_regs``

Register means (midpoints at SS): 302.4 ps at the clock tree stage, 303.6 ps after the hold stages, 307.1 ps on
global route parasitics, 273.5 ps at sign-off. The spare flip-flops move the mean by 0.1 ps.

What the loss is made of
------------------------

- The measure: the stage judged the late edge, which leads by 5.2 to 6.2 ps more than the midpoint on every
  pin, on its own database. On the stage's saved database (after its later steps and repair) the pins were
  37.4 to 46.8 ps early on late edges and 31.8 to 41.0 ps as midpoints; the stage's log, before those steps,
  printed 37.7 to 47.8 ps; from the saved database to sign-off the pins lost 2.5 to 16.4 ps.
- The parasitics of the clock wires. Midpoint to midpoint, the pins lost -2.7 to +10.8 ps. The mean register
  path's wire delay was 54.2 ps at the stage (57.2 ps on global route parasitics) and 40.0 ps at sign-off; its
  cells' delay fell from 217.9 to 204.2 ps with the smaller loads. A pin's hang path has less wire than the
  register paths where it hangs high on the tree: lane 2's ``u_rcp0`` and ``u_rcp2``, hung on
  ``clkbuf_1_1_0_core_clock_regs``, had 35.3 ps of wire against the registers' 54.2 ps and lost 10.3 to
  10.7 ps; pins hung on the leaf-level nets of the gated part of the tree (``clkbuf_leaf_*_core_clock``), with
  47 to 54 ps of wire, lost -2.7 to +2.2 ps. Over the 18 pins the loss follows 0.55 ps per ps of the registers'
  wire delay beyond the pin's, within 6.9 ps.
- Not the tap-to-buffer wire estimate: those wires were faster when extracted (lane 0's ``u_rcp0``, on
  ``clkbuf_0_core_clock_regs`` 145 um across, 27.4 ps at the stage and 17.8 ps at sign-off), which moved their
  pins earlier, a gain.
- Not detours on routed clock wires: every routed clock path was faster than its estimate.
- Not the register mean moving apart from the parasitics: timed on placement parasitics, the final database
  has every pin within 1.3 ps of the stage's midpoint figure (the hold stages and the ECO stage changed no clock
  path that matters here), and from the stage to global route the offsets changed by -0.9 to +5.4 ps.

The parasitics part appears between global route and sign-off, so a stage that estimates clock wires with M5's
figures cannot see it.

Scaled clock wires
------------------

``6_final.odb`` on placement parasitics, the clock wires' resistance (R) and capacitance (C) scaled from M5's
figures, against the extracted parasitics; offsets in ps ahead of the register mean (midpoints at SS).

.. list-table::
   :header-rows: 1

   * - Macro
     - Extracted (sign-off)
     - M5 (the flow)
     - 0.75 C
     - 0.6 R
     - 0.6 C
     - 0.7 R, 0.7 C
     - 0.5 C
   * - lane[0].u_lane.u_dict
     - 38.0
     - 37.3
     - 35.5
     - 39.4
     - 34.4
     - 36.0
     - 33.6
   * - lane[0].u_lane.u_rcp0
     - 39.7
     - 41.0
     - 39.4
     - 45.3
     - 38.7
     - 41.6
     - 38.2
   * - lane[0].u_lane.u_rcp1
     - 38.0
     - 36.8
     - 35.0
     - 39.0
     - 34.0
     - 35.7
     - 33.3
   * - lane[0].u_lane.u_rcp2
     - 30.3
     - 35.1
     - 31.7
     - 36.7
     - 29.8
     - 31.8
     - 28.4
   * - lane[1].u_lane.u_dict
     - 35.0
     - 37.7
     - 33.9
     - 36.8
     - 31.7
     - 32.4
     - 30.2
   * - lane[1].u_lane.u_rcp0
     - 27.7
     - 36.0
     - 32.5
     - 32.9
     - 30.4
     - 29.7
     - 28.9
   * - lane[1].u_lane.u_rcp1
     - 37.7
     - 35.5
     - 34.1
     - 38.3
     - 33.2
     - 35.1
     - 32.7
   * - lane[1].u_lane.u_rcp2
     - 27.7
     - 36.0
     - 32.5
     - 33.0
     - 30.4
     - 29.8
     - 28.9
   * - lane[2].u_lane.u_dict
     - 40.4
     - 41.4
     - 38.6
     - 40.2
     - 36.9
     - 37.1
     - 35.8
   * - lane[2].u_lane.u_rcp0
     - 21.3
     - 32.9
     - 27.0
     - 23.6
     - 23.5
     - 20.5
     - 21.0
   * - lane[2].u_lane.u_rcp1
     - 40.4
     - 41.2
     - 38.3
     - 40.0
     - 36.7
     - 36.9
     - 35.6
   * - lane[2].u_lane.u_rcp2
     - 21.7
     - 33.2
     - 27.3
     - 23.9
     - 23.7
     - 20.7
     - 21.3
   * - lane[3].u_lane.u_dict
     - 39.5
     - 39.1
     - 36.7
     - 38.7
     - 35.3
     - 35.8
     - 34.4
   * - lane[3].u_lane.u_rcp0
     - 28.7
     - 35.3
     - 31.6
     - 30.0
     - 29.5
     - 28.0
     - 28.2
   * - lane[3].u_lane.u_rcp1
     - 39.9
     - 39.2
     - 36.8
     - 38.8
     - 35.4
     - 35.9
     - 34.5
   * - lane[3].u_lane.u_rcp2
     - 42.3
     - 42.0
     - 39.6
     - 44.5
     - 38.1
     - 40.3
     - 37.1
   * - u_schedule.u_sch0
     - 27.2
     - 32.0
     - 29.1
     - 34.6
     - 27.7
     - 30.1
     - 26.6
   * - u_schedule.u_sch1
     - 28.0
     - 35.6
     - 33.7
     - 36.8
     - 32.6
     - 33.8
     - 31.8
   * - difference, min / max (rms)
     - 
     - -2.2 / 11.6 (5.6)
     - -3.6 / 5.7 (3.5)
     - -1.1 / 8.8 (4.0)
     - -4.5 / 4.6 (3.2)
     - -4.0 / 5.8 (2.8)
     - -5.4 / 3.8 (3.7)

With 0.7 of M5's resistance and capacitance the register mean is 269.6 ps (extracted 273.5 ps) and the offsets
come within -4.0 to +5.8 ps of the extracted ones (rms 2.8 ps); with 0.6 of the capacitance alone within -4.5
to +4.6 ps (rms 3.2 ps). Since release 2.1 the clock tree stage times its SRAM schedule on placement
parasitics with 0.7 of M5's figures on the clock wires, measures midpoints, and aims each pin at the window's
centre (30 ps); it prints, for each pin, the offset on the flow's own parasitics and the difference, the
predicted loss. The scale was set on run C's database alone and is not yet confirmed by a sign-off run of the
gated design.

The gated design at the clock tree stage
----------------------------------------

Since release 2.1 each SRAM's clock passes its own clock gate (RTL of commit ``190ce7a``), and the clock tree
stage hangs the gate, placed at its macro's clock pin, where release 2.0 hung a buffer. The stage of commit
``e8343be`` ran on the scan-stitched database of ``190ce7a``'s RTL (``make cts THREADS=4`` in a work folder with
that build's earlier stages, 14 min 51 s for the stage's own session), then ``make hold THREADS=4`` (5 min 30 s).
Figures in ps at SS from the stage's log after repair: "predicted" is the midpoint offset on clock wires at 0.7
of M5's figures, which the stage aims at 30 ps; "flow parasitics" the same on the flow's estimate; the
predicted loss is the difference. The gate delay is from the gate's clock input to the macro pin (midpoints,
scaled clock wires); the pin slew is the late one at SS on the same wires; the enable's slacks are those of the
paths into the gate's enable at SS on the flow's parasitics.

.. list-table::
   :header-rows: 1

   * - Macro
     - Offset, predicted
     - Offset, flow parasitics
     - Predicted loss
     - Gate master
     - Gate delay
     - Pin slew
     - Trims
     - Enable setup
     - Enable hold
   * - lane[0].u_lane.u_dict
     - 31.4
     - 33.0
     - 1.6
     - ``ICGx4DC LVT``
     - 49.8
     - 61.6
     - 0
     - 251.1
     - 283.7
   * - lane[0].u_lane.u_rcp0
     - 28.9
     - 33.4
     - 4.6
     - ``ICGx8DC LVT``
     - 39.5
     - 34.7
     - 0
     - 177.4
     - 215.6
   * - lane[0].u_lane.u_rcp1
     - 30.5
     - 31.7
     - 1.2
     - ``ICGx4DC LVT``
     - 49.9
     - 61.6
     - 0
     - 146.7
     - 273.6
   * - lane[0].u_lane.u_rcp2
     - 29.2
     - 33.9
     - 4.7
     - ``ICGx8DC LVT``
     - 39.4
     - 34.7
     - 0
     - 137.9
     - 252.2
   * - lane[1].u_lane.u_dict
     - 32.2
     - 33.4
     - 1.2
     - ``ICGx5p33DC LVT``
     - 43.7
     - 47.9
     - 0
     - 238.7
     - 283.1
   * - lane[1].u_lane.u_rcp0
     - 30.7
     - 40.5
     - 9.8
     - ``ICGx5p33DC LVT``
     - 44.7
     - 48.4
     - 0
     - 172.9
     - 177.7
   * - lane[1].u_lane.u_rcp1
     - 31.7
     - 32.5
     - 0.8
     - ``ICGx5p33DC LVT``
     - 43.5
     - 47.4
     - 0
     - 174.4
     - 203.4
   * - lane[1].u_lane.u_rcp2
     - 30.3
     - 39.8
     - 9.6
     - ``ICGx5p33DC LVT``
     - 44.8
     - 48.4
     - 0
     - 175.5
     - 171.4
   * - lane[2].u_lane.u_dict
     - 29.2
     - 28.8
     - -0.4
     - ``ICGx5p33DC LVT``
     - 43.8
     - 47.5
     - 0
     - 206.4
     - 280.7
   * - lane[2].u_lane.u_rcp0
     - 30.5
     - 43.2
     - 12.6
     - ``ICGx8DC SLVT``
     - 30.0
     - 30.0
     - 2
     - 158.7
     - 186.3
   * - lane[2].u_lane.u_rcp1
     - 30.1
     - 30.0
     - -0.1
     - ``ICGx5p33DC LVT``
     - 43.7
     - 47.5
     - 0
     - 112.8
     - 242.9
   * - lane[2].u_lane.u_rcp2
     - 31.0
     - 43.9
     - 12.9
     - ``ICGx8DC SLVT``
     - 30.0
     - 30.0
     - 2
     - 151.5
     - 166.7
   * - lane[3].u_lane.u_dict
     - 28.9
     - 30.6
     - 1.7
     - ``ICGx5p33DC LVT``
     - 42.7
     - 47.4
     - 1
     - 202.9
     - 275.8
   * - lane[3].u_lane.u_rcp0
     - 33.1
     - 40.2
     - 7.1
     - ``ICGx5p33DC LVT``
     - 42.4
     - 48.1
     - 0
     - 229.7
     - 225.6
   * - lane[3].u_lane.u_rcp1
     - 28.6
     - 29.9
     - 1.3
     - ``ICGx4DC LVT``
     - 48.6
     - 61.5
     - 0
     - 169.0
     - 271.0
   * - lane[3].u_lane.u_rcp2
     - 30.4
     - 27.8
     - -2.7
     - ``ICGx6p67DC LVT``
     - 39.0
     - 39.7
     - 1
     - 230.2
     - 191.3
   * - u_schedule.u_sch0
     - 30.4
     - 37.0
     - 6.6
     - ``ICGx5p33DC LVT``
     - 43.6
     - 48.2
     - 0
     - 384.3
     - 204.2
   * - u_schedule.u_sch1
     - 32.2
     - 39.6
     - 7.4
     - ``ICGx5p33DC LVT``
     - 43.3
     - 48.2
     - 0
     - 384.5
     - 206.0

The 18 pins are predicted 28.6 to 33.1 ps early at SS (window 15 to 45 ps): with run C's prediction error
(-4.0 to +5.8 ps) that is 24.6 to 38.9 ps, at least 9.6 ps inside the window's edges. This is a prediction:
the gated design has not been routed, extracted or signed off, so the sign-off figures are not known. The
gates took 2.6 to 7.7 ps steps of their ladder after the trims; six of them ended on the ladder's slowest step
(ICGx4DC LVT), and lane 2's ``u_rcp0`` and ``u_rcp2``, hung on the register tree's second level with the largest
predicted loss (12.6 and 12.9 ps), on its fastest (ICGx8DC SLVT). The enables keep 112.8 ps of setup and
166.7 ps of hold at SS at the least.

The own clock report of level ``cec_1200`` on the hold stage's database (``4_2_hold_SS.odb``, placement
parasitics, M5's figures on the clock wires) gives core skew 44.2 ps at SS (functional mode; the latest pin
``lane[0].u_lane.dictionary_word[13]``), against 66.3 ps on run C's hold-stage database on the same measure
(latest pin ``spare_north_01_sdfhx1_1``). The stage's log puts the 76 spares at 317.9 to 351.0 ps (late edge,
SS) inside the functional registers' 308.0 to 355.7 ps, the six spares without a register leaf within 30 um
(north_01, north_04, band_09) on leaves 36.5 to 54.4 um away, and the worst spare clock slew at 56.7 ps.

At TT, on the same database and placement parasitics (one session with the TT libraries), the 18 macro clock
pins' slew is at most 40.6 ps (``lane[0].u_lane.u_rcp1``, an ICGx4DC LVT gate), inside the 60 ps that sign-off
allows a clock pin at typical.

The own clock report on the hold stage's database fails only on the mask bus launch skew at SS and FF (67.1 ps at
the register outputs, 184.8 and 133.6 ps at the ports at SS, 83.6 ps at the ports at FF): the bus registers'
isolation and the forwarded clock's alignment are done by the ECO stage after routing. Run C's hold-stage
database fails the same items on the same measure (63.6, 185.3 and 129.1 ps at SS).

After it, ``make -o build/cec/4_2_hold_SS.odb route THREADS=4`` ran the shift-mode hold stage and global route
(stage report on global-route estimates: setup WNS +3.9 ps at SS, hold WNS +1.3 ps at FF, functional mode) and
was stopped in the detailed router's first iteration (90% done after 15 min at 4 threads), since it could not
finish, be extracted and timed in the time this work had. So no routed or extracted figure of the gated design
exists yet.

The stage was run once more after its trims and its gates' sizing came to share one take-back procedure
(``make cts THREADS=4`` again on the same input, 09:34 to 09:49 UTC): every figure of its log matches the run
above; only the words of the take-back lines differ.

