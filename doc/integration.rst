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

``make gds`` writes the GDS and the final database; the LEF, Liberty timing model, netlist, SPEF and SDC
hand-off views are not yet produced by the Makefile.
