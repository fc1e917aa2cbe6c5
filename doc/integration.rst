Integration notes
=================

These notes are for the chip top that instantiates ``cec``. The ports, records and registers are specified in
``interface.rst``; this page gives what the surrounding logic and the top's constraints must provide.

Clocks
------

One part serves two grades: the same GDS, LEF, netlist and parasitics are signed off at a 1.0 GHz core clock
(level ``cec``) and at 1.2 GHz (level ``cec_1200``). Take the SDC and the timing models of your grade (Views).

.. list-table::
   :header-rows: 1
   :widths: 15 16 16 53

   * - Clock
     - 1,000 MHz grade
     - 1,200 MHz grade
     - Requirement at the top
   * - ``core_clk``
     - 1.0 GHz
     - 1.2 GHz (832 ps)
     - from the sensor PLL
   * - ``cfg_clk``
     - 500 MHz
     - 601 MHz (1,664 ps)
     - from the same PLL, divided by 2 and edge-aligned with ``core_clk``; paths between the two are timed, so
       the top must balance the two clock ports to within the budgets it gives the block
   * - ``rd_clk``
     - 400 MHz
     - 400 MHz
     - asynchronous; it must run during a core reset, because the tag FIFO's reset handshake needs both sides
   * - ``scan_clk``
     - 100 MHz
     - up to 120 MHz (8.32 ns)
     - scan shift only, with ``test_mode`` at 1

``bond_clk`` is made inside the block. The pixel die receives ``mask_clk``, which rises three core cycles after
each launch of ``mask_data``, ``mask_grp`` and ``mask_valid``; the data is valid from 1.6 ns before to 0.5 ns after
each rising edge at the pins.

Resets
------

The three resets are asynchronous, active low and synchronized inside the block, assertion included. Hold each
one for at least its minimum length: ``rst_core_n`` 32 core cycles, ``rst_cfg_n`` 16 cfg cycles, ``rst_rd_n`` 16
rd cycles. All clocks must run during a reset. The resets may overlap in any order.

After every core reset the frame DMA must send a null record (one beat, kind 0, with ``ms_tlast``) before its
next real record, because the loader discards beats up to the next ``ms_tlast`` after a reset.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Clock
     - Budget given to the outside
   * - ``ms_tdata``, ``ms_tvalid``, ``ms_tlast`` in; ``ms_tready`` out
     - ``core_clk``
     - 450 ps input and output delay
   * - ``tg_sof``, ``tg_grp``
     - ``core_clk``
     - 550 ps input delay
   * - AXI4-Lite ``cfg_*``, ``cfg_irq``
     - ``cfg_clk``
     - 1.0 ns input and output delay
   * - ``tag_data``, ``tag_valid`` out; ``tag_ready`` in
     - ``rd_clk``
     - 1.0 ns output delay, 1.1 ns input delay
   * - ``mask_data``, ``mask_grp``, ``mask_valid``
     - ``mask_clk``
     - valid 1.6 ns before to 0.5 ns after the edge at the pins
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` (func), ``scan_clk`` (shift)
     - 450 ps in func, 2.0 ns in shift

Every port is constrained with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. Delays count from the mean
clock arrival at the block's registers, except the mask bus, which counts from ``mask_clk`` at its pin.

Pin map
-------

Signal pins are on M4 (west and east edges) and M5 (north and south edges); ``VDD`` and ``VSS`` are M7 straps
over the whole block. Positions are in um along the edge from the die's lower-left corner (x on the north and
south edges, y on the west and east edges), read from ``6_final.def``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Position (um)
   * - north
     - ``mask_data[255:0]``, 64 bits above each lane's macros in lane order
     - 3.18 to 181.84
   * - north
     - ``mask_grp[9:0]``, ``mask_clk``, ``mask_valid``, at the middle of the bus
     - 90.64 to 95.92 (``mask_clk`` at 93.04)
   * - west
     - ``ms_tdata[63:0]``, ``ms_tvalid``, ``ms_tlast``, ``ms_tready``, beside the loader
     - 35.82 to 48.49
   * - west
     - ``tg_sof``, ``tg_grp``, beside the sequencer's strobe logic
     - 136.04 and 136.24
   * - east
     - ``tag_data[63:0]``, ``tag_valid``, ``tag_ready``, ``rd_clk``, ``rst_rd_n``
     - 91.69 to 104.56
   * - south
     - ``scan_in[15:0]``
     - 39.85 to 42.73
   * - south
     - ``scan_out[15:0]``, ``scan_en``, ``test_mode``, ``scan_clk``, ``rst_cfg_n``, ``rst_core_n``
     - 87.08 to 90.92
   * - south
     - ``core_clk``, ``cfg_clk``
     - 92.56 and 93.52
   * - south
     - AXI4-Lite ``cfg_*`` and ``cfg_irq``
     - 95.15 to 115.50

Mask bus at the ports
---------------------

The pixel die takes ``mask_data``, ``mask_grp`` and ``mask_valid`` on each rising edge of ``mask_clk``, and
needs them valid from 1.6 ns before to 0.5 ns after that edge at its bonds. The block launches the bus on a
``bond_clk`` edge and forwards ``mask_clk`` from a core register three core cycles later, so at the block's pins
each bit is valid about 3 ns before the edge and about 1 ns after it at the 1,000 MHz grade (about 2.5 ns and
0.8 ns at the 1,200 MHz grade), less the spread of the launch. The clock report of release 2.2's run of
``1a09384`` (``runs/release_2_2.rst``, ``runs/clock_report_2_2_cec.rst``; the same figures at both grades) measures
that spread over every bit and ``mask_clk``, at the clock pins of their registers, at the register outputs and at
the ports. A bit's register is the start of its worst path launched by ``bond_clk``; ``mask_valid`` also passes a
gate with the idle flag ``u_bond.bus_idle``, a ``core_clk`` register that changes only on a launch edge, whose path
counts in the port column.

.. list-table:: Mask bus launch skew, in ps (limit 60)
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Corner
     - Edge
     - Clock pins
     - Register outputs
     - Ports
   * - SS
     - late
     - 16.2
     - 15.5
     - 20.4
   * - SS
     - early
     - 11.9
     - 16.6
     - 17.4
   * - FF
     - late
     - 16.3
     - 11.2
     - 12.3
   * - FF
     - early
     - 12.0
     - 7.4
     - 10.0

Your top's wires from these pins to the bonds add to that spread: route ``mask_clk`` and the bus with matched
delays, and time them with the constraint in Timing models below. The flat slacks there on the release 1.1 run,
1.37 ns of setup and 0.47 ns of hold at SS at the block's pins, are what your routing to the bonds may use.

Power and IR drop
-----------------

Sign-off's power check puts 120.8 mW on the block at TT on the release 1.1 run (``runs/release_1_1.rst``), with
the switching activity of the bench's workload run (``+test=workload +seed=1``, 78.1 us long, the run that
measures one group per 48 core cycles with strobes every 48 cycles, with ``core_clk`` at 1 ns, ``cfg_clk`` at 2 ns
and ``rd_clk`` at 2.5 ns) on the final netlist with extracted parasitics. Of that, the macros take 101.9 mW
(their Liberty power and the requirements' estimate added to each instance), the clock network 9.0 mW and
leakage 2.5 mW; the 608 spare cells leak 0.72 uW at TT. The activity comes from a simulation without cell
delays, so glitch power is left out.

The static IR drop inside the block on that run, with ideal supplies at its 18 ``VDD`` and 18 ``VSS`` straps on
M7, is 1.42% (9.9 mV) on ``VDD`` and 1.13% (7.9 mV) on ``VSS``, both at core clock buffers (``VDD`` in the north
band above lane 0, ``VSS`` in the lane band). The requirement allows 3% per rail for the whole path from the
chip's supply to the cells, so your top's grid, package and pads may take up to 1.58% on ``VDD`` and 1.87% on
``VSS`` down to the block's M7 straps at this power. Feed every strap: the figures assume that each one is held
at the supply.

Figures that rest on the SRAM view
----------------------------------

The kit's SRAM macros have one typical timing view, which sign-off derates by 10% and uses at every corner, and
their power comes from the estimates in the requirements (3 mW for each 256x64 macro and 1.5 mW for each
256x32 macro). The following are therefore estimates: every slack on a path into or out of a macro, and so the
offset table's SRAM rows; the macros' clock-pin latencies in the timing models; the block's power, of which the
macros are 101.9 mW of 120.8 mW; and the IR drop, to which the macros' estimated current contributes. Paths between
registers and the clock trees' figures do not rest on the SRAM view.

Test
----

Scan shift uses ``scan_clk`` for every domain, ``test_mode`` and ``scan_en`` at 1, and 16 chains from
``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain. ``test_mode`` holds the synchronized resets
inactive. Outside test, tie ``test_mode`` and ``scan_en`` to 0.

Every SRAM macro's clock is held off while ``test_mode`` is 1, so shift and capture leave the mask store as it
was (``doc/interface.rst``, Scan test, says what leaving test requires). The mask bus is not quiet in test: its
registers are scan flops on ``scan_clk`` with no gate to the ports, so the pixel die must ignore the bus while
``test_mode`` is 1.

Spare cells
-----------

The block carries 608 spare cells in 38 groups (``doc/plan.rst``, Spare cells), named
``spare_<region>_<group>_<type>_<index>``, fixed, with every input tied low and every output open; the netlist,
the SPEF and the GDS contain them. A later metal-only change to the block connects some of them and leaves the
base layers, the pins and the outline as they are, so your floorplan and the block's LEF stay valid. The spare
flip-flops' clock pins are on the ``core_clk`` tree, so they are part of the block's clock load and of the timing
models' clock tree arcs.

Release 1.2 was such a change: six spares of the group ``spare_south_09`` (``eco/group_drops.eco``), so that
``TAG_DROPS`` counts groups with dropped tags. Release 2.0 has new base layers, with ``TAG_DROPS`` in its RTL, and
uses no spare; its 608 spares are all free. Its LEF, netlist, SPEF, GDS, SDCs and timing models replace those
of release 1.2, and the block keeps the outline and the pin map.

Views
-----

``make handoff`` writes the views for the chip top from the final database ``build/cec/6_final.odb`` and its
GDS, once for each grade: ``build/cec/handoff/cec/`` for the 1,000 MHz grade and ``build/cec/handoff/cec_1200/``
for the 1,200 MHz grade. The GDS, LEF, netlists and SPEF are the same in both folders (one database); the SDCs,
the timing models and the clock report differ, since each grade's are written and compared with that grade's
constraints (``constraints/cec_*.sdc`` and ``constraints/cec_1200_*.sdc``). Take all views from the folder of
your grade. Both come from ``flow/handoff.sh``, ``flow/handoff.tcl`` and ``flow/timing_model.tcl``. Each
step runs in an OpenROAD session of its own at 4 threads, and the run stops at the first step or read-back check
that fails. The run first copies two reports of the own checks (``make own-checks``, which ``make signoff`` runs
before the hand-off) and fails if either is missing. The figures below come from the hand-off run of the
clean sign-off run of commit ``b49d5bd`` (``runs/clean_runs.rst``), whose log is ``build/cec/logs/7_handoff.log``,
apart from those of the timing models, which name their run in Timing models below.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - File
     - What it is
     - How it is made
   * - ``cec.gds``
     - the layout, with fill, decap and tap cells and the supply grid
     - a copy of ``6_final.gds`` of the flow, streamed from its DEF
   * - ``cec.lef``
     - abstract, 199.314 x 166.860 um: 553 pins (signals on M4 and M5, ``VDD`` and ``VSS`` on M7), and M1 to
       M7 obstructed over the whole block, so your router crosses it on M8 and M9
     - ``write_abstract_lef -bloat_occupied_layers``; read back with the technology LEF
   * - ``cec.v``
     - netlist without fill, decap and tap cells (38,863 instances)
     - ``write_verilog -remove_cells`` with every master that has no signal pin; read back and counted
   * - ``cec_pg.v``
     - netlist with supply connections and every cell, for your LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``cec_SS.spef``, ``cec_FF.spef``
     - parasitics of the routed wires
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``, which has one process corner, so the two
       files hold the same values
   * - ``cec_func.sdc``, ``cec_shift.sdc``
     - the mode's constraints with flat values; port delays count from a register clock pin inside the block
       (``-reference_pin``)
     - the mode's SDC read on the final database with the clock tree built, then ``write_sdc``; read back
       without the helper file that the source SDC sources
   * - ``cec_SS.lib``, ``cec_TT.lib``, ``cec_FF.lib``
     - functional timing model of the block at each corner, nominal, with the latest arrival in every
       clock-to-output arc; 553 pins, with an arc to every timed port
     - see Timing models below; read back and compared with flat timing
   * - ``cec_SS_early.lib``, ``cec_TT_early.lib``, ``cec_FF_early.lib``
     - the same with the earliest arrival in every clock-to-output arc
     - written with the late model in the same session; read back alone and with the late model
   * - ``cec_shift_SS.lib``, ``cec_shift_TT.lib``, ``cec_shift_FF.lib``
     - scan shift timing model at each corner, every arc on ``scan_clk``, latest arrivals
     - the same, with ``cec_shift.sdc``
   * - ``cec_shift_SS_early.lib``, ``cec_shift_TT_early.lib``, ``cec_shift_FF_early.lib``
     - the same with the earliest arrivals
     - the same, with ``cec_shift.sdc``
   * - ``clock_report.rst``
     - insertion delay at every clock sink and skew over the registers per tree, the offset table (section
       Scheduled offsets: SRAM clock pins, the two registers that start ``bond_clk`` and ``mask_clk``, the cfg
       tree in both modes and the bond and rd trees in shift mode) with the setup and hold slack of each offset
       at SS and FF and the start and end pins of the worst paths it serves, and the mask bus launch skew
     - a copy of ``build/reports/LEVEL/clock_report.rst`` of the folder's grade from ``make own-checks``
   * - ``cell_shares.rst``
     - the hold-buffer share of standard-cell area, the SLVT share and the utilization
     - a copy of ``build/reports/cell_shares.rst`` from ``make own-checks``

Each view serves one step of your chip's flow:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - What your top does with it
   * - ``cec.lef``
     - places the block as a macro with its pins on the edges of the pin map above, and routes over it on M8 and
       M9 only; ``VDD`` and ``VSS`` join your grid at the M7 straps
   * - ``cec.gds``
     - replaces the abstract in the chip's layout for the chip's DRC and streaming
   * - ``cec_pg.v``
     - enters the chip's LVS netlist for the block, with every cell and its supply pins
   * - ``cec.v``, ``cec_SS.spef``, ``cec_FF.spef``, ``cec_func.sdc``, ``cec_shift.sdc``
     - time the block flat inside the chip, and simulate the chip at gate level; the SDCs give the block's own
       clocks, exceptions and port budgets
   * - ``cec_SS.lib`` with ``cec_SS_early.lib``, and so on for TT and FF
     - time the chip in functional mode with the block as one cell, at the corner of the two files, the late
       model read with ``read_liberty -max`` and the early one with ``read_liberty -min``
   * - ``cec_shift_SS.lib`` with ``cec_shift_SS_early.lib``, and so on for TT and FF
     - time the chip's scan shift with the block as one cell on ``scan_clk``, read in the same way
   * - ``clock_report.rst``
     - gives the block's insertion delay and scheduled offsets for balancing the chip's clock ports, and the
       table of offsets with their slacks that the requirements ask to hand over
   * - ``cell_shares.rst``
     - gives the measured hold-buffer share that the requirements ask to report

Timing models
-------------

The timing models are nominal. Their arcs carry the block's delays at the corner of the file without the
block's 5% derate, without the SRAMs' 10% and without clock uncertainty, and your top applies its own
``set_timing_derate`` and uncertainty to them as to its own cells. Compare a model with nominal flat timing, not
with the derated slacks of sign-off, which already hold the block's derates.

Each corner and mode has two models. The late model (``cec_SS.lib``) holds the latest arrival at the port in
every clock-to-output arc, and the early model (``cec_SS_early.lib``) the earliest. Both have the same pins and
arcs and the same setup, hold and clock tree figures, because a setup figure already takes the latest data and
the earliest clock, and a hold figure the earliest data and the latest clock. Read the two for each corner as a
pair:

.. code-block:: tcl

   read_liberty -corner SS -max cec_SS.lib
   read_liberty -corner SS -min cec_SS_early.lib

OpenSTA then takes setup and the late clock-to-output arcs from the late model, and hold and the early
clock-to-output arcs from the early model. If you read a late model alone, your hold checks at the block's
outputs will overstate the slack by the gap between the two, which is more than 1 ps on every clock-to-output
arc:

.. list-table:: Late less early clock-to-output figure, in ps
   :header-rows: 1
   :widths: 30 16 16 38

   * - Models
     - Smallest
     - Largest
     - Largest on
   * - ``cec_SS``, ``cec_SS_early``
     - 12.3
     - 114.8
     - ``cfg_awready`` (``mask_data`` 25.2)
   * - ``cec_TT``, ``cec_TT_early``
     - 8.4
     - 83.6
     - ``cfg_awready`` (``mask_data`` 17.1)
   * - ``cec_FF``, ``cec_FF_early``
     - 6.7
     - 65.2
     - ``cfg_awready`` (``mask_data`` 12.2)
   * - ``cec_shift_SS``, ``cec_shift_SS_early``
     - 16.3
     - 92.9
     - ``mask_valid`` (``mask_data`` 18.2)
   * - ``cec_shift_TT``, ``cec_shift_TT_early``
     - 11.0
     - 72.4
     - ``mask_valid`` (``mask_data`` 12.6)
   * - ``cec_shift_FF``, ``cec_shift_FF_early``
     - 8.3
     - 64.1
     - ``mask_valid`` (``mask_data`` 9.2)

Outputs that logic with several sources drives take a different path early and late: the AXI4-Lite ready
signals and ``ms_tready`` in both modes, and ``mask_valid`` in scan shift. Each bit of ``mask_data`` and
``mask_grp`` leaves its own register on the same path early and late, and its early figure is 4 to 5% lower,
because the kit gives every input pin a capacitance range and the early analysis takes its low end. Both models
give each input pin of the block its largest capacitance, at most 0.15 fF above the low end on a timed input.

Each pair of models is written in an OpenROAD session that loads one corner alone, the final database and the
extracted parasitics of that corner (TT reads ``cec_SS.spef``), and the mode's hand-off SDC, whose derates the
session removes with ``unset_timing_derate``. With several corners loaded, OpenSTA gives a generated clock one
source latency over all of them, so a fast model would take the slow corner's delays through the ``bond_clk``
divider and hide hold misses at your top. The SDC's driving cells are left out and the inputs are driven
ideally, so your top adds its own driver's delay once. The clock gates' Liberty files are read without their
clock arc's condition, as sign-off reads them, so that shift mode times the registers behind them.

``write_timing_model`` writes the pins, the setup and hold arcs of the inputs and the clock tree arcs of the clock
ports. It relates an arc only to a clock that is defined on an input port, so it leaves out everything that
``bond_clk`` launches or captures (``mask_data``, ``mask_grp``, the bond half of ``mask_valid``, ``scan_in[13]``
and ``scan_out[13]``), and it relates ``mask_clk``'s arcs to ``mask_clk`` itself, which OpenSTA drops on reading.
``flow/timing_model.tcl`` therefore measures every port in flat timing of the same session and writes these arcs
into the Liberty file, related to ``core_clk``: a clock-to-output arc (``rising_edge``) from the ``core_clk`` edge
that launches the bus through the divider, and setup and hold on ``scan_in[13]`` against that edge. It also
writes every other clock-to-output arc, because ``write_timing_model``'s tables leave out the block's own wire
between the output driver and the port, which made the tag bus up to 5 ps early at SS. A derived arc holds the
latest arrival at the port (late model) or the earliest (early model) with the SDC's 4 fF load and the model's
pin capacitance, spread over the output driver's load axis with the driver's own Liberty table and its input
slew of the same side, as ``write_timing_model`` spreads its arcs. The early model is the late one with every
clock-to-output arc replaced in this way.

The figures in this section come from a run of the hand-off (``flow/handoff.sh``) on the release 1.0 final
database, the build of the clean sign-off run of commit ``b49d5bd``. Its late models are the same, byte for
byte, as those of the clean run. On the release 1.1 run (``runs/release_1_1.rst``) every arc of every model again
lies within 0.01 ps of flat timing, alone and as a pair; the largest gap between late and early is 173.6 ps at
SS (``cfg_awready``; 25.6 ps on ``mask_data``) and 93.3 ps at FF, and read as a pair the models give the mask
bus 8.3 to 14.5 ps less setup slack and 1.4 to 2.8 ps less hold slack against ``mask_clk`` than flat timing.

.. list-table:: Arcs of each model (each with a rise and a fall figure) and the worst difference from flat timing
   :header-rows: 1
   :widths: 28 10 10 14 12 13 13

   * - Models
     - Setup
     - Hold
     - Clock to output
     - Clock tree
     - Late model
     - Early model
   * - ``cec_SS``, ``cec_SS_early``
     - 123
     - 120
     - 390
     - 6
     - below 0.01 ps
     - below 0.01 ps
   * - ``cec_TT``, ``cec_TT_early``
     - 123
     - 120
     - 390
     - 6
     - below 0.01 ps
     - below 0.01 ps
   * - ``cec_FF``, ``cec_FF_early``
     - 123
     - 120
     - 390
     - 6
     - below 0.01 ps
     - below 0.01 ps
   * - ``cec_shift_SS``, ``cec_shift_SS_early``
     - 123
     - 120
     - 390
     - 2
     - below 0.01 ps
     - below 0.01 ps
   * - ``cec_shift_TT``, ``cec_shift_TT_early``
     - 123
     - 120
     - 390
     - 2
     - below 0.01 ps
     - below 0.01 ps
   * - ``cec_shift_FF``, ``cec_shift_FF_early``
     - 123
     - 120
     - 390
     - 2
     - below 0.01 ps
     - below 0.01 ps

The functional clock-to-output arcs are related to ``core_clk`` (the mask bus, ``mask_clk``, ``ms_tready`` and
``scan_out[13:0]``), to ``cfg_clk`` (the AXI4-Lite outputs and ``scan_out[14]``) and to ``rd_clk`` (the tag stream
and ``scan_out[15]``). The ports without an arc have no timing path in the mode:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Mode
     - Reason
   * - ``cfg_wdata[31:5]``, ``cfg_wstrb[3:1]``
     - both
     - not connected inside the block
   * - ``cfg_bresp[0]``, ``cfg_rresp[0]``
     - both
     - tied low
   * - ``test_mode``, ``scan_en``
     - both
     - held constant by the mode
   * - ``scan_clk``
     - func
     - held off by ``test_mode``
   * - ``core_clk``, ``cfg_clk``, ``rd_clk``
     - shift
     - held off by ``test_mode``

The resets ``rst_core_n``, ``rst_cfg_n`` and ``rst_rd_n`` have a setup arc only, because hold is not checked on
them.

Read-back check
~~~~~~~~~~~~~~~

``make handoff`` reads each model back alone in a top that instances it with every pin on a port, and times
every arc there: setup and hold as the slack against the arc's clock with zero input delay, clock-to-output as
the latest arrival at the port (late model) or the earliest (early model) with the SDC's load. A third session
reads the two models of the corner and mode as your top does, the late one with ``-max`` and the early one with
``-min``, and times both sides again. A separate session times the hand-off netlist ``cec.v`` with the same
parasitics and SDC in the same way, flat. The flat session is nominal like the models: it removes every derate
of the SDC (the block's 5% and the SRAMs' 10%) and sets no uncertainty on the arcs. The late model is compared
with the latest arrivals of flat timing, the early model with the earliest, and both with the same setup and hold
figures. OpenSTA takes no latency from a model's clock tree arc, so those arcs are read from the Liberty text and
compared with the insertion delay that ``report_clock_latency`` gives flat. Every arc of a model must be found
flat and every flat arc in the model, every port must have an arc or one of the reasons above, and each figure
must be within 1 ps of flat timing, or the hand-off fails. The tolerance is an eighth of the smallest figure that
matters here (the 8 ps hold uncertainty), and well above what the model itself can lose: the figures are written
to 0.01 fs, the input arcs are single values, and a clock-to-output table is linear between its points in the
derivation as in the reader, so the 4 fF load between the 2.88 and 5.76 fF points comes back exactly. The worst
difference found is in the table above, for each model alone and the same for each pair.

``make handoff-selftest`` damages copies of three models and passes only when the check fails on both damaged
arcs of each. In ``cec_SS.lib`` and ``cec_shift_FF.lib`` it adds 20 ps to the setup of ``ms_tvalid`` and removes
the arc to ``mask_data[0]``. In ``cec_FF_early.lib`` it takes 20 ps off the hold of ``ms_tvalid`` and adds 20 ps to
the arc to ``mask_data[0]``, about the gap between the early and late figures of the bus. It then runs the pair
check with a copy of ``cec_SS.lib`` in place of ``cec_SS_early.lib``, which must fail on the mask bus hold. The
copies carry library names of their own (``cec_SS_damaged``, ``cec_shift_FF_damaged``, ``cec_FF_early_damaged``
and ``cec_SS_late_copy``), so each failure line names the copy that it comes from. These provoked failures are
written only to the self-test's logs (``build/cec/logs/handoff_LEVEL/7_handoff_selftest_*.log``); the console
shows the failure count of each provoked check and ends with ``SELFTEST PASS`` and the grade. On
the run above it passed: each damaged late copy failed with exactly the two expected failures (the setup
20.00 ps off, and the arc to ``mask_data[0]`` found flat but not in the model), the early copy with exactly three
(the hold 20.00 ps off, and the rise and the fall figure of ``mask_data[0]`` 20.00 ps late), and the pair with
782 (every early clock-to-output figure, and the mask bus slack 19.8 ps above flat for setup and 21.5 ps for
hold).

The pair check also times the mask bus as your top would, against ``mask_clk`` at the block's pin:

.. code-block:: tcl

   create_generated_clock -name mask_clk -source [get_ports core_clk] -divide_by 4 [get_pins u_cec/mask_clk]
   set_propagated_clock [get_clocks mask_clk]
   set mask_bus [get_ports {mask_data[*] mask_grp[*] mask_valid}]
   set_output_delay -clock mask_clk -max 1600 $mask_bus
   set_output_delay -clock mask_clk -min -500 $mask_bus
   set_multicycle_path -setup -start 3 -from [get_clocks core_clk] -to [get_clocks mask_clk]
   set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks mask_clk]

The model launches the bus on every ``core_clk`` edge, but the bus changes on one edge in four, three core cycles
before the ``mask_clk`` edge that takes it, so the multicycle paths move the setup launch back and the hold launch
forward by three core cycles. The output delays state the pixel die's window (data valid 1.6 ns before to 0.5 ns
after the forwarded edge) at the ports that the bus reaches. If you can reach the block's divider instead, a
generated clock on ``u_cec/u_bond.u_clkdiv.u_clkbuf/Y`` with ``-divide_by 4`` from ``core_clk``, as in
``cec_func.sdc``, times the flat netlist the same way.

.. list-table:: Mask bus slack against ``mask_clk``, in ps, nominal, no uncertainty
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, models at the top
     - Setup, flat
     - Hold, models at the top
     - Hold, flat
   * - SS
     - 1,401.0
     - 1,403.8
     - 437.5
     - 440.4
   * - TT
     - 1,407.0
     - 1,409.0
     - 449.8
     - 451.8
   * - FF
     - 1,406.2
     - 1,411.4
     - 453.8
     - 455.2

The slacks through the models are 1.5 to 5.2 ps below the flat ones. Flat timing removes the clock reconvergence
pessimism of the ``core_clk`` tree that the launching register and the ``mask_clk`` register share, which a
model cannot see: 2.8 ps at SS and 2.0 ps at TT, and at FF 1.5 ps on the worst flat path and 8.5 ps on the idle
gate of ``mask_valid``, the worst setup path through the models. The check fails if a slack through the models
exceeds the flat one by more than 1 ps. The input arcs are single values for an ideal input edge, so your top adds
the slew of its own driver through its delay.

Time each corner in a session of its own, as the hand-off does. In a trial on the models of the run above, with
the SS and the FF pair read into one session as two corners, OpenSTA gave ``mask_clk`` one source latency over
both, and the mask bus came out with 1,217.9 ps of setup slack at SS and 259.9 ps of hold slack at FF instead of
the 1,401.0 ps and 453.8 ps in the table.

The hand-off took 12.1 min on 4 threads in that run: 43 to 51 s for each model session (loading, measuring
every port early and late, ``write_timing_model``, both models), 49 to 55 s for each flat session and about 2 s
for each of the three read-back checks. The self-test took 9 s.
