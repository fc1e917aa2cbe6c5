Integration notes
=================

These notes are for the chip top that instantiates ``cec``. The ports, records and registers are specified in
``interface.rst``; this page gives what the surrounding logic and the top's constraints must provide.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Requirement at the top
   * - ``core_clk``
     - 1.0 GHz
     - from the sensor PLL
   * - ``cfg_clk``
     - 500 MHz
     - from the same PLL, divided by 2 and edge-aligned with ``core_clk``; paths between the two are timed, so
       the top must balance the two clock ports to within the budgets it gives the block
   * - ``rd_clk``
     - 400 MHz
     - asynchronous; it must run during a core reset, because the tag FIFO's reset handshake needs both sides
   * - ``scan_clk``
     - 100 MHz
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

Test
----

Scan shift uses ``scan_clk`` for every domain, ``test_mode`` and ``scan_en`` at 1, and 16 chains from
``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain. ``test_mode`` holds the synchronized resets
inactive. Outside test, tie ``test_mode`` and ``scan_en`` to 0.

Views
-----

``make handoff`` writes the views for the chip top into ``build/cec/handoff/`` from the final database
``6_final.odb`` and its GDS, with ``flow/handoff.sh`` and ``flow/handoff.tcl``. Each step runs in an OpenROAD
session of its own at 4 threads, and the run stops at the first step or read-back check that fails. The figures
below come from the hand-off run of the signed-off database (``make signoff``, ``runs/third_pass.rst``), whose
log is ``build/cec/logs/7_handoff.log``.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - File
     - What it is
     - How it is made
   * - ``cec.gds``
     - the layout, with fill, decap and tap cells and the supply grid
     - a copy of ``6_final.gds`` from ``make gds``
   * - ``cec.lef``
     - abstract, 199.314 x 166.860 um: 553 pins (signals on M4 and M5, ``VDD`` and ``VSS`` on M7), and M1 to
       M7 obstructed over the whole block, so your router crosses it on M8 and M9
     - ``write_abstract_lef -bloat_occupied_layers``; read back with the technology LEF
   * - ``cec.v``
     - netlist without fill, decap and tap cells (38,811 instances)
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
     - timing model of the block at each corner, 553 pins
     - ``write_timing_model`` with ``cec_func.sdc`` and the extracted parasitics, one corner a session; read
       back, and each clock-to-output arc is faster at FF than at TT and at TT than at SS

The timing models leave out the SDC's driving cell and drive the inputs ideally, so your top adds its own
driver's delay once. The SRAMs have a typical view only, which serves at every corner.

The models have no arcs to ``mask_data``, ``mask_grp`` and ``scan_out[13]``, which ``bond_clk`` launches:
``write_timing_model`` relates an output only to a clock that is defined on a port, and ``bond_clk`` is
generated inside the block. ``mask_clk``'s own arcs refer to ``mask_clk`` itself, and OpenSTA drops them on
reading (STA-1212). The mask bus is constrained at the block's pins against ``mask_clk`` (see Port budgets):
route ``mask_clk`` and the bus from those pins to the pixel die with matched delays, or time them flat with
``cec.v``, ``cec_SS.spef`` and ``cec_func.sdc``.
