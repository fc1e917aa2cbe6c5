Anchorage-CEC plan
==================

``cec`` is the per-pixel coded exposure controller of one column slice of a stacked 12.6 MP image sensor.
It stores a dictionary of 64-bit column patterns and a set of row recipes, decodes one four-row group of mask
bits every 48 core cycles, sends each group to the pixel die on a 256-bit bus, and stamps every row that it
sends with a tag. The block is implemented on ASAP7 as one flat level with 18 SRAM macros; since release 2.0
one database serves two grades, a 1.0 GHz and a 1.2 GHz core clock (The 1,200 MHz grade). The ports, record
formats and registers are in ``interface.rst``; this document gives the implementation.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - clocks
     - ``core_clk`` 1.0 ns, ``cfg_clk`` 2.0 ns, ``bond_clk`` 4.0 ns (generated), ``mask_clk`` 4.0 ns (forwarded),
       ``rd_clk`` 2.5 ns, ``scan_clk`` 10 ns (shift only)
   * - setup and hold
     - setup at SS (0.63 V, 100 C) and hold at SS and FF, 5% OCV on cells and wires, 10% on the macros' typical
       view; uncertainty 30 ps setup, 8 ps hold
   * - insertion delay
     - ``core_clk`` 350 ps or less; ``bond_clk`` 420 ps or less through the divider
   * - skew
     - 80 ps or less in each domain apart from scheduled offsets; each offset 150 ps or less and listed
   * - mask bus launch
     - 60 ps or less across ``mask_data``, ``mask_grp``, ``mask_valid`` and the forwarded ``mask_clk`` (its
       three-cycle offset aside), at the register clock pins, the register outputs and the ports, at SS and FF;
       the bond tree is held to 45 ps so that clock-to-output and the port wires fit in the rest
   * - hold buffers, SLVT
     - hold buffers 10% of standard-cell area or less; SLVT 25% of instances or less
   * - floorplan
     - 56% starting utilization, outline 1.2:1 wider than tall, routing on M1 to M7
   * - power grid
     - static IR drop 3% per rail, with 3 mW per 256x64 macro and 1.5 mW per 256x32 macro
   * - throughput, latency
     - one group per 48 core cycles; 12 core cycles or less from strobe to first beat

Data flow
---------

The loader takes records from the west edge and writes the store: four lane copies of the dictionary, three
recipe banks per lane and the two schedule banks. The sequencer paces groups from the strobes. For each group
it starts the four lanes together. Each lane fetches its recipe (following links), reads eight to ten
dictionary words, rotates and scrambles each one and writes it into the fill half of its row buffer. At the
next strobe the fill halves move to the shift halves, and the bond transmitter sends one 64-bit word of each
lane per ``bond_clk`` beat at the north edge. The tagger writes four tags for the group into the tag FIFO,
which the readout side drains on ``rd_clk`` at the east edge. Registers are on ``cfg_clk`` at the south edge.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module (instance)
     - Clock
     - Function
   * - ``cec`` (top)
     - all
     - reset synchronizers, clock muxes, unit instances
   * - ``cec_loader`` (``u_loader``)
     - core
     - record parser, error handling, write bus to the store
   * - ``cec_schedule`` (``u_schedule``)
     - core
     - schedule banks ``u_sch0`` (bits 31:0) and ``u_sch1`` (bits 63:32), read port for the sequencer, write
       staging
   * - ``cec_sequencer`` (``u_sequencer``)
     - core
     - strobe inputs, group and subframe counters, load window, lane start, swap, error events
   * - ``cec_lane`` (``lane[l].u_lane``)
     - core
     - banks ``u_dict``, ``u_rcp0``, ``u_rcp1``, ``u_rcp2``, write staging, link walk, dictionary reads,
       ``cec_rotate``, ``cec_lfsr64``, scramble, transport register
   * - ``cec_rotate``
     - core
     - 64-bit left rotate by 0 to 63, two register stages of three mux levels each
   * - ``cec_lfsr64``
     - core
     - scrambler state, loaded with the seed, advanced 64 steps per word
   * - ``cec_rowbuf`` (``lane[l].u_rowbuf``)
     - core
     - fill half (one clock gate per word) and shift half (loaded at the swap, shifted one word per beat)
   * - ``cec_bond_tx`` (``u_bond``)
     - core, bond
     - divider, beat control, output registers of ``mask_data``, ``mask_grp``, ``mask_valid``, ``mask_clk``
   * - ``cec_tagger`` (``u_tagger``)
     - core
     - 40-bit time counter, tag words, four FIFO writes per group
   * - ``cec_tag_fifo`` (``u_tag_fifo``)
     - core, rd
     - 16-entry asynchronous FIFO with Gray pointers, output register on ``rd_clk``, two-sided reset
   * - ``cec_csr`` (``u_csr``)
     - cfg, core
     - AXI4-Lite slave and registers (cfg), error bits, counters and command receivers (core)

Wrappers: ``cec_sram_256x64`` and ``cec_sram_256x32`` (macro instance ``u_macro`` behind its clock gate
``u_gate``, since release 2.1), ``cec_macro_icg`` (the macro clock gate, an ICGx8DC cell), ``cec_icg`` (ICG cell),
``cec_sync`` (two-stage or longer synchronizer), ``cec_rst_sync`` (reset synchronizer), ``cec_clkmux`` (scan
clock mux), ``cec_clkdiv4`` (divide-by-4 register and its clock buffer). Kit cells appear only inside wrappers.

Internal interfaces
-------------------

Signals are named as in the RTL. All are ``core_clk`` registers unless stated.

.. list-table:: Store write bus (loader to lanes and schedule)
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Width
     - Meaning
   * - ``wr_valid``
     - 1
     - a write this cycle
   * - ``wr_target``
     - 2
     - 0 dictionary (all four lanes), 1 recipe bank, 2 schedule entry
   * - ``wr_bank``
     - 2
     - recipe bank 0 to 2
   * - ``wr_lanes``
     - 4
     - lanes that take a recipe write
   * - ``wr_addr``
     - 8
     - entry address
   * - ``wr_data``
     - 64
     - word; a schedule write takes bits 31:0 to ``u_sch0`` and 63:32 to ``u_sch1``

Each lane and the schedule unit register the bus once (the staging register in the lane's channel) and drive
the macro in the next cycle, so a write reaches the macro pins two cycles after the loader accepts its beat.
The loader issues a write only in a cycle where ``window`` is 1. A macro read has priority in the staging
logic (``we`` is cleared when the unit reads), which the window makes unreachable; a bench assertion checks it.

.. list-table:: Sequencer to lanes (common to all four unless indexed)
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Width
     - Meaning
   * - ``lane_base[l]``
     - 8
     - base recipe of lane ``l``
   * - ``lane_restart``
     - 1
     - pulse: the next ``lane_start`` uses ``lane_base`` as the start recipe
   * - ``lane_start``
     - 1
     - pulse: read the start recipe and walk its links
   * - ``lane_ready[l]``
     - 1
     - lane ``l`` holds its row recipe (or its link error), level until the next ``lane_start``
   * - ``lane_go``
     - 1
     - pulse: begin the ``WORDS`` dictionary reads, all lanes in the same cycle
   * - ``lane_link_error[l]``
     - 1
     - the row of lane ``l`` is sent as zeros; valid while ``lane_ready[l]``

The sequencer raises ``lane_go`` in the cycle after all four ``lane_ready`` are 1, so the lanes stay in lockstep
whatever their link counts. The fill writes end a fixed ``LANE_LATENCY`` cycles after ``lane_go``; the
sequencer counts them to know that the group is decoded.

.. list-table:: Lane to row buffer, and row buffer to bond transmitter
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Width
     - Meaning
   * - ``fill_we``, ``fill_word``, ``fill_data``
     - 1, 3, 64
     - write one word of the fill half
   * - ``swap``
     - 1
     - from the sequencer: copy the fill half to the shift half; registered once in each lane
   * - ``shift``
     - 1
     - from the bond transmitter: move the shift half down by one word after a beat
   * - ``beat_word[l]``
     - 64
     - word 0 of lane ``l``'s shift half, to the bond output registers

Lane pipeline
-------------

Cycle numbers are counted from ``lane_start``. The recipe banks are read in cycle 0; their data is on the
macro outputs in cycle 1. A recipe with ``link`` set drives its ``next`` field from the macro output through
one multiplexer into the same banks' address in that cycle (the pointer loop), so each link costs one cycle
and a row follows at most eight. The row recipe is registered beside the banks, and the lane raises
``lane_ready``. After ``lane_go`` the lane reads dictionary word ``w`` in cycle ``go + w`` with the index of slot
``w mod 8``. Then, for each word: dictionary data registered next to the macro, rotate stage 1, rotate stage 2,
scramble XOR, transport register at the north side of the lane band, fill write. At ``COLS = 640`` with eight
links a group takes about 30 cycles from ``lane_start`` to the last fill write, inside the 48-cycle group time.

Sequencer
---------

The sequencer holds the current schedule entry and the next one. It reads the next entry during the decode
of group 1 of each subframe, so group 0 of the following subframe can be decoded right after the swap of group
767. At enable it closes the window, waits for the loader's writes to drain, reads entry 0 and its successor,
decodes group 0 and then waits for a strobe with ``tg_sof``.

A strobe is registered at the input (cycle 1), decided by the sequencer (cycle 2) and registered as the swap
in each lane (cycle 3); the shift half loads in cycle 4. The next ``bond_clk`` edge comes 0 to 3 cycles later
and ``mask_clk`` rises 3 cycles after that edge, so the first beat is captured 7 to 10 cycles after the strobe,
inside the limit of 12.

The load window is open while no decode runs. It closes in the cycle after the registered ``tg_grp`` (or at
enable), and ``lane_start`` follows no earlier than three cycles later. It opens again after the last
dictionary read of the group.

Row buffers and the mask bus
----------------------------

Each lane's row buffer holds two ``COLS``-bit halves. The fill half is written one word at a time; each word
has its own clock gate, enabled only by its write. The shift half has one clock gate whose enable is
``swap OR shift``, so it is clocked on one edge in four while a group is on the bus and not at all between
groups. The bond output registers take word 0 of each lane's shift half on the rising edge of ``bond_clk``; the
shift half moves down one word on the next core edge.

``cec_clkdiv4`` holds the phase counter ``p`` (0 to 3). ``bond_clk`` is high in phases 0 and 1; a beat is
launched on the core edge that enters phase 0. ``mask_clk`` is a core register that is high in phases 3 and 0,
so it rises three core cycles after each launch. On a core reset the divider keeps running until one beat
with ``mask_valid`` at 0 has been launched, then stops in phase 2, where both clocks are low. From ten cycles
into the reset the phase is also forced to 2, which changes nothing in a running design but gives a known phase
from an unknown start state (four-state simulation). A core-domain flag, set on the first launch edge in reset
and cleared on the first launch after it, holds ``mask_valid`` at 0 in between, so ``mask_valid`` changes only on
launch edges and is known during any reset of the minimum length. The divider restarts from phase 2 when the
reset ends.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Source
     - Notes
   * - ``core_clk``
     - port, south
     - master; reaches every core register, the 18 macros and the divider through ``u_core_clkmux``
   * - ``cfg_clk``
     - port, south
     - edge-aligned with ``core_clk``; paths between the two are timed; its tree is balanced to ``core_clk``'s
       mean insertion
   * - ``bond_clk``
     - ``u_bond.u_clkdiv``
     - generated, divide by 4; core-to-bond paths are timed at one core cycle
   * - ``mask_clk``
     - port ``mask_clk``
     - generated on the port, edges 7, 11 and 15 of ``core_clk``; the mask bus outputs are timed against it at the pin
   * - ``rd_clk``
     - port, east
     - asynchronous; touches only ``u_tag_fifo``'s read side and its reset synchronizer
   * - ``scan_clk``
     - port, south
     - ``test_mode`` selects it in every domain's clock mux, ``bond_clk``'s included

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and
only ``scan_clk`` runs. Every functional register is a scan flop; the chains (16) each stay in one clock domain
and never end on a synchronizer's first stage. ``scan_en`` drives the test enable of every register clock gate;
the macro clock gates have theirs tied off and stay closed while ``test_mode`` is 1 (Power recovery).

Clock trees
-----------

Each tree starts at its scan clock mux, which stays beside its port with a root buffer next to it. The
tree builder (OpenROAD's clock tree synthesis) builds the core, cfg, rd and bond trees from SLVT buffers on
M5 to M7, with the trunks on a double-spacing rule; the muxes and the divider's clock stage are SLVT as well,
and the register groups' clock gates stay LVT (the SRAM gates take their own ladder, below). Registers that the
builder's clustering leaves more than 30 um from their leaf
buffer are moved to the nearest leaf of the same tree, so that no clock pin sees a long wire. Since release
2.0 the 76 spare flip-flops are taken off the core tree before the builder runs, so that they do not add
clusters to the tree (``runs/skew_cause.rst``). Release 2.0 hung each on its nearest register leaf after it,
which made them the tree's latest sinks (core skew 64.2 ps at SS on run C, 54.2 ps over the functional
registers); since release 2.1 each joins, among the register leaves within the same 30 um, the one whose
registers' mean arrival lies nearest the register mean, and a spare with no leaf within 30 um the earliest
leaf within 10 um of its nearest one. One procedure (``leaves_within`` in ``flow/cts.tcl``) lists the leaves
within reach for both moves.

Since release 2.1 each SRAM's clock passes its own clock gate (``cec_macro_icg``, the kit's ICGx8DC LVT in
the RTL), whose output drives the macro's clock pin alone. The clock tree stage finds the 18 gates by query
(an ICG whose output net reaches a macro's clock pin; any other count stops the stage), takes their clock
inputs off the core tree before the builder runs, and puts each gate on the free row site nearest its
macro's clock pin, kept there (``FIRM``), so that the gate's output is one short wire to one pin. The gate
is the macro's hang point on the core tree; it replaces release 2.0's separate hang buffer.

Five schedules are set by hand after the tree is built:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Sinks
     - Offset against the core register mean
     - Reason
   * - 18 SRAM clock pins
     - 15 to 45 ps early at SS (aim 30 ps) since release 2.0; 55 to 80 ps (aim 70 ps) before it
     - setup into the macros at 832 ps against setup out of them (The 1,200 MHz grade), and before release 2.0
       hold at the macro inputs at FF, where the macros' 55 ps hold time (10% derate included) exceeds a
       register's clock-to-output; the offset costs the same amount of setup on the paths into the macros
       (address, data and enables). The macro outputs are registered before the rotate and scramble stages, so
       those stages gain nothing from it. Each pin is driven by its own clock gate, whose clock input is hung
       on an ungated net of the core tree; the gate is made faster while its pin is late, trimmed with small
       buffers ahead of it while early, and then sized one step at a time towards the aim (since release 2.1;
       release 2.0 hung a buffer instead of the gate)
   * - divider register ``u_bond.u_clkdiv.bond_register``
     - 150 ps or less early (late arrival at SS)
     - it starts ``bond_clk``, which passes the divider, the bond mux and a three-level tree, so its early edge
       brings the bond registers near the core mean; it is fed from the core mux by its own buffers, and delay
       buffers ahead of its clock pin keep it within the offset limit
   * - register of the forwarded ``mask_clk``
     - late, at the bond registers' mean (132.9 ps at SS on release 2.2's run of ``1a09384``)
     - the forwarded clock leaves this core register while the bus leaves the bond registers, which lag the
       core mean by the divider path; delay buffers ahead of its clock pin keep the launch across the bus within
       60 ps
   * - cfg tree
     - within 20 ps of the core mean at SS and FF
     - timed paths between ``cfg_clk`` and ``core_clk``; a chain of LVT buffers (BUFx4, 24 ps each at SS and
       14 ps at FF) behind the cfg root, so the tree lands within about half a buffer of its aim
   * - bond and rd trees in shift mode
     - 10 to 40 ps late at SS and within 20 ps either way at FF on ``scan_clk``; built 12.0 ps (bond) and
       26.1 ps (rd) late at SS, 4.0 and 1.2 ps late at FF (release 2.2's run of ``1a09384``,
       ``runs/clock_report_2_2_cec.rst``; release 2.1's release run: 24.8 and 24.6 ps at SS)
     - without them the bond and rd chains and outputs would shift 100 to 140 ps ahead of the core tree; buffers
       ahead of each late tree's scan input

The cfg tree has no shift schedule of its own: its buffer chain lies behind the cfg mux, so it delays the tree
in shift mode as well, 37.3 ps late at SS and 1.1 ps late at FF on the same run. The clock report lists each of
these offsets with the worst setup and hold slack of the paths it serves and judges it against the 150 ps limit,
and the cfg tree in func mode and the bond and rd trees in shift mode against the windows above. A register that
starts a clock counts in its tree's insertion delay, though not in its skew.

Measured SRAM and cfg schedules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedules are set at the clock tree stage on placement parasitics with the late edge at SS, while the
clock report measures the midpoint of the early and late edges with extracted wires. Between the two, the core
tree's register mean fell by 50 to 54 ps, the SRAM pins lost 18 to 28% of their offset, and the cfg chain,
which has short wires, fell by 25 to 26 ps. ``flow/cts.tcl`` therefore aims the SRAM pins at 88 ps and stops the
cfg chain 25 ps short of the core mean at that stage.

On the third pass (``runs/third_pass.rst``) the hang step counted 25 ps for a hang buffer that took 58 to
65 ps, refused taps more than 40 um away, and put its trims on the macros' 25 fF clock pins, where a BUFx2 took
about 84 ps; the pins came out 11.1 to 61.8 ps early. The hang step now counts 60 ps for the buffer, lets a late buffer climb past far parents
to a tap within 90 um, gives a pin that is still late an SLVT and then a larger hang buffer, and puts SLVT trims
ahead of the hang buffer. Worst slacks over the 18 macros in ps, from the offset table of the clock report:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Third pass
     - Clean run of ``b49d5bd``
   * - offset at SS, early
     - 11.1 to 61.8
     - 58.4 to 70.1
   * - offset at FF, early
     - 15.0 to 47.6
     - 42.7 to 56.6
   * - setup into the macros at SS
     - 229.0
     - 191.4
   * - setup out of the macros at SS
     - 276.7
     - 295.7
   * - hold into the macros at FF
     - 5.2
     - 26.0
   * - hold out of the macros at SS
     - 98.9
     - 77.3

Sixteen pins came out 60 to 80 ps early at SS and two a little short of it (``lane[2]``'s ``u_dict`` at
59.5 ps and ``lane[3]``'s ``u_rcp1`` at 58.4 ps), because the schedule moves in steps of 15 to 25 ps (a trim or a
tap) at a stage where each pin still loses a fifth to a quarter of its offset on the way to sign-off; the
window is therefore 55 to 80 ps, aimed at 70 ps. The worst hold into the macros at FF rose from 5.2 ps to
26.0 ps, for 37.6 ps of setup into them at SS and 21.6 ps of hold out of them at SS. The pointer loop, from ``u_rcp1``'s output into the address and enable of its lane's three banks,
launches and captures at macro pins of one lane, so it gains or loses only the spread of their offsets. The
first path to run out of slack as the pins move earlier is hold out of the macros at SS, which keeps more than
75 ps at the built offsets.

On the release 1.1 run, with the spares in the placement and the same schedule, the pins came out 28.8 to
71.3 ps early at SS: ``u_schedule.u_sch1`` at 28.8 ps and ``lane[0]``'s ``u_rcp0`` and ``u_rcp2`` at 40.9 ps
are under the window, and hold into ``u_sch1`` at FF fell to 5.7 ps. Sign-off passes, but the schedule does not
hold its window on every placement; this is open (``runs/release_1_1.rst``).

Release 2.0's pins lost 3.0 to 17.3 ps of their offset between the clock tree stage and sign-off on run C,
pin by pin. Timed pin by pin on run C's databases (``runs/sram_offset_loss.rst``), the loss has two parts. The
stage measured the late edge, which leads by 5.2 to 6.2 ps more than the midpoint that sign-off measures, on
every pin. The rest lies in the clock wires' parasitics: the flow estimates clock wires with M5's resistance
and capacitance, and the extracted clock wires are faster (the mean register path's wire delay 54.2 ps at the
stage, 40.0 ps at sign-off), so a pin hung high on the tree, whose own path has less wire than the register
paths, loses up to 10.8 ps more than a pin hung on a leaf-level net. The tap-to-buffer wires were faster when
extracted too, a gain for their pins; no routed clock wire took a detour that slowed a pin; and the final
database on placement parasitics has every pin within 1.3 ps of the stage's figure, so the register mean did not
move apart from the parasitics. Since release 2.1 the stage measures the midpoint of the early and late edges
at SS, on placement parasitics whose clock wires take 0.7 of M5's resistance and capacitance, and aims at the
window's centre, 30 ps; on run C's final database those parasitics put the 18 offsets within -4.0 to +5.8 ps
of the extracted ones (rms 2.8 ps), against -2.2 to +11.6 ps (rms 5.6 ps) with M5's own figures. A trim moves
a pin by 18 to 25 ps there, so after the trims each gate is sized one ladder step at a time (ICGx4DC,
ICGx5p33DC, ICGx6p67DC, ICGx8DC in LVT, ICGx8DC in SLVT, 2.6 to 7.7 ps apart at SS into the 25 fF pin) while
its pin lies more than 3 ps from the aim. The scale was set on run C alone; whether it holds on the gated
design is shown only by a sign-off run of it.

The cfg tree's mean was 17.0 ps after the core mean at SS and 9.4 ps before it at FF on the third pass, and
31.0 ps after and 1.2 ps before on the clean run of ``b017f18``, whose chain stopped at nine buffers. The LVT
chain slows more from FF to SS than the SLVT core tree, so the lag moves by about 26 ps between the corners and
no whole number of chain buffers holds both corners within 12 ps; 20 ps is the bound that one chain buffer's
step allows. With the chain stopped 25 ps short of the core mean at the clock tree stage (eight buffers), the clean
run of ``b49d5bd`` has the cfg mean 7.3 ps after the core mean at SS and 15.0 ps before it at FF.

With both corners loaded in one session, OpenSTA keeps one source latency for a generated clock's early edge
and one for its late edge over both corners. The late edge of ``bond_clk`` at FF then comes through the slow
corner's divider path (core port to divider, 171.7 ps instead of 104.7 ps on the third pass's final database),
and the early edge at SS through the fast one. On the path from ``lane[3].u_rowbuf.beat_word[60]`` to
``mask_data[252]`` that gave a hold slack of -100.5 ps at FF, where the fast corner loaded alone gives +4.0 ps.
Every flow session with the tree built and both corners loaded therefore leaves the paths to and from
``bond_clk`` and ``mask_clk`` out (``flow/setup.tcl``), and its printed slacks say "without bond_clk and
mask_clk". The clock tree, hold and global route stages are then timed again in ``func`` mode by
``flow/stage_report.tcl``, one corner a session, which writes ``reports/STAGE_setup_CORNER.rpt`` and
``_hold_`` with every path. Shift mode has no generated clock, so its stage keeps both corners.

The path class report (``flow/path_classes.tcl``) runs after placement, the clock tree, hold and global route,
and on the final database (``make classes-final``). Its ``func`` session at SS gives the worst setup path of
each class of the data flow; one class is the enables of the 18 macro clock gates (``gate_enables``: the ``ENA``
pins of the kit clock gates whose gated clock reaches a macro's clock pin, found from the netlist and checked to
be one for each macro). Two more sessions at FF give that class's hold, one in ``func`` mode and one in ``shift``
mode. In shift mode ``test_mode`` is 1 and each enable (``ce && !test_mode``) is the constant 0, so the class
has no timed hold path there; the session says so in its log and table, and fails if an enable without a path
is not constant. Any class without a path, and a ``func`` session without a hold path into the enables, fails
the report.

Hold is repaired after the tree in three sessions. The first loads both corners, the next two the fast corner
and then the slow corner alone, and those repair the paths of ``bond_clk`` and ``mask_clk``. Shift mode gets
its own hold repair. Every timing session reads the clock gates' Liberty files without the clock arc's
condition (``when : "(ENA) + (!ENA * SE)"``), as sign-off does, because with that condition and ``SE`` held at 1
OpenSTA passes no edge through a gate and leaves the registers behind it untimed in shift mode.

The routed database then passes a scripted ECO stage (``flow/eco.tcl``) with extracted parasitics, one mode
and corner per session. Its first pass isolates the mask bus stages: every load of a bit's register and
inverter other than the next cell of the port stage (the scan input of the next register, the enable's feedback
gate) moves behind a buffer of its own, and the four cells of the ``mask_valid`` stage become SLVT. A second
pass, in a session of its own so that the isolated nets are timed afresh, brings the forwarded clock to the
bits' median at SS: it measures every mix of threshold flavours on the ``mask_clk`` register, inverter and port
buffer (a step of 2.7 ps at the finest) and combines it with delay cells of measured delay (18.2 ps for a
BUFx2 at SS), so that the lag left is below half the finest step. A bit's stage is followed from its port to
the register that ``bond_clk`` launches. The same pass delays ``mask_valid``'s other input, the idle flag
``u_bond.bus_idle`` on the core tree, with BUFx2 cells until the mean of its early and late offsets from the
stage input at the port is as near zero as a cell allows: that path starts on the core tree, so its early and
late arrivals lie further apart than the bond paths', and the middle gives the least launch spread. After the
routed rounds a trim pass sets the threshold flavour of each of those cells on the extracted wires, keeping the
mix with the least spread at the ports, and the stage times its result again. Slew passes at SS and FF then put a buffer in
front of the far half of the loads of each net within 5% of the kit's 320 ps input slew limit, since global-route
estimates fall short of the extracted wires on long nets. Hold is then repaired in both modes at SS and FF, and
only the new cells are legalized and only the changed nets routed again.

The hold passes time the routed nets from their extracted wires and the nets that the stage changed from placement
estimates, and repair to a 5 ps margin. On run C of release 2.0 (``runs/release_2_0.rst``) the last pass's timing
(its database ``eco/4_shift_FF.odb``, timed again as the passes time it, with level ``cec``'s SDCs) was compared
endpoint by endpoint with the hold slack at FF of the final database and sign-off's FF parasitics, one session
for each mode. Over all 20,894 endpoints (func) and 20,893 (shift) sign-off was on average 0.02 and 0.04 ps
higher; the worst loss was 15.4 ps (a scan input behind a net that the slew pass split) and the 99th percentile
of the loss 0.43 and 0.26 ps. Split by path, within 40 ps of hold: 14,317 func endpoints whose path crosses no
net that the stage changed lost at most 2.5 ps (99th percentile 0.13 ps; shift 14,118, 0.34 and 0.05 ps), and
489 whose path crosses one lost up to 13.9 ps (99th percentile 4.3 ps; shift 703, 13.9 and 1.9 ps). The
13.9 ps is the release's +0.2 ps hop into ``u_bond.bus_idle``: its hold buffer's net was estimated at 15.4 fF
and 17.0 ps of wire and routed at 11.7 fF and 10.2 ps, and the faster edge also raised the flip-flop's hold
time from 1.1 to 3.8 ps. The margin keeps 2 ps on the first kind; no margin that keeps the hold buffers few
covers the second. The stage therefore times its routed result again in every mode at SS and FF (the routed
database's own extraction gave sign-off's FF hold slack at every endpoint of run C, to the 0.001 ps printed)
and, where hold is under 2 ps, runs the repair pass of that mode and corner again on the routed database and
places and routes its changes, at most three rounds in all; a hold under 2 ps after the third stops the stage.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - cfg to core
     - timed synchronous paths; ``enable`` is a level; clear commands are toggles whose two registers are both
       cleared by either domain's reset
   * - core to cfg
     - timed synchronous paths (error bits, counters, status)
   * - core to bond
     - timed synchronous paths at one core cycle
   * - core to rd, rd to core
     - tag FIFO: Gray pointers through ``cec_sync``, words read under a synchronized pointer; reset requests
       and acknowledgements through ``cec_sync``
   * - reset ports
     - ``cec_rst_sync``, two stages, in each domain

Resets
------

Each reset port is sampled by a two-stage synchronizer in each domain that it resets, for assertion and release
alike; every functional register has a synchronous reset from that output, so every register can be a scan
flop and no register of a domain sees the reset on a different edge from another. ``test_mode`` holds the
synchronized resets inactive.

Commands from the cfg domain to the core domain cross as toggles. The core side compares the two registers only
while neither domain's synchronized reset is active, and both registers of each pair are cleared by either
reset, so a reset of one side alone can neither create nor repeat a command; a command pending at a reset is
dropped.

The tag FIFO has a reset on each side. A reset of either side freezes the write side at once (tags are then
dropped, and each group that loses one is counted), asks the other side through a synchronizer to enter reset, and clears its own pointers
only after the other side has acknowledged. Each side leaves reset only after its own reset has ended and the
other side's acknowledgement has returned to 0, so neither side ever sees the other's pointer jump. The
``rd``-domain output register is cleared only by ``rst_rd_n``; a tag on the port during a core reset completes
its handshake.

Minimum lengths (``interface.rst``): ``rst_core_n`` 32 core cycles, ``rst_cfg_n`` 16 cfg cycles, ``rst_rd_n``
16 rd cycles. The longest need is the core reset: 3 cycles of synchronizer, up to 7 cycles until the divider
stops, and the FIFO handshake of two ``rd_clk`` synchronizers each way (about 4 x 2.5 ns).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x64``
     - 16
     - per lane: dictionary copy ``u_dict``, recipe banks ``u_rcp0`` (indices), ``u_rcp1`` (rotations, next, flags),
       ``u_rcp2`` (seed); 16.72 x 42.0 um
   * - ``fakeram7_256x32``
     - 2
     - schedule ``u_sch0``, ``u_sch1``; 8.36 x 42.0 um

The kit's timing view is typical only; sign-off derates it by 10% (read clock to output 240 ps, setup and hold
55 ps). Every macro figure that rests on it is an estimate. The kit's simulation model ORs a write into the old
word, so the project simulates each macro with its own model in ``models/`` (plain overwrite, output valid
in the cycle after a read and unknown otherwise), and the RTL uses a macro's output only in the cycle after
a read. Since release 2.1 a macro is clocked only in its access cycles (Power recovery), and the
macro-gate bench keeps that proof.

Floorplan
---------

The floorplan follows the data flow from south-west (records) to north (mask bus) and east (tags).

.. code-block:: text

    north   mask_data lane 0 .. lane 1 .. mask_clk .. lane 2 .. lane 3
    +------------------------------------------------------------------+
    | bond output registers, divider and mask_clk at the centre        |
    | row buffers, rotate and scramble above each lane                 |
  tg| strobe and swap logic                    tagger, tag FIFO at east|tag, rd_clk
    | RCP1 |ch| DICT | RCP1 |ch| DICT | RCP1 |ch| DICT | RCP1 |ch| DICT |
    | RCP0 |ch| RCP2 | RCP0 |ch| RCP2 | RCP0 |ch| RCP2 | RCP0 |ch| RCP2 |
  ms| SCH0 SCH1, loader, write staging into each channel's foot        |
    | CSR, cfg/core transfer registers, scan ports                     |
    +------------------------------------------------------------------+
    south   cfg_*, core_clk, cfg_clk, scan_*, resets

Each lane is a 2 x 2 block of macros with the left column mirrored, so that all four macros' pins face a
channel of about 12 um in the middle. The channel holds the pointer loop's multiplexer, the capture registers
and the write staging. The dictionary is in the upper row next to the path north. Backs of adjacent lanes
abut. The two rows of macros stand 43.2 um apart (20 rows of M4 tracks and cell rows at 2.16 um), which leaves
1.2 um between them, because abutted, the upper macro's lowest pin lies closer to the lower macro's obstruction
than wide M4 metal allows. The register, output gate and port buffer of each mask bus bit are placed in the
top four rows under its pin, so that the bits leave the block with equal wires. The core is sized from 56% utilization at 1.2:1; the lane band needs about 186 um of core width, which
holds while the standard cells take at least about 4,600 um2. The figures of the first placement are in
``runs/``.

Spare cells
-----------

The block carries spare cells, so that a late fix after the base layers are fixed can be made in metal alone.
They are placed in groups, fixed, tied off and left unconnected at their outputs, and a metal change connects
the ones that it needs. The figures of this section are the plan; ``flow/spare_plan.tcl`` holds them for the
placement stage and the own check (``make spare-check``).

Each group holds the cells that a small change in this design is built from:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell (LVT)
     - Count
     - Use
   * - ``INVx2``
     - 2
     - polarity of an enable or a select, the inverted select of a multiplexer, the polarity of a spare
       flip-flop's ``QN``
   * - ``BUFx4``
     - 1
     - drive of a long or newly loaded net, a delay on a hold path
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a gating term, a qualified enable, a missing condition in a state machine, the set or clear of a status bit
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - one bit of the scramble or of a tag field, a comparison of two bits
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer of one bit, with one of the spare inverters on its select (the kit has no multiplexer
       cell)
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-level term of a next-state or address select in one cell, a second multiplexer bit with an inverter
   * - ``SDFHx1``
     - 2
     - a missing pipeline stage of a control signal or a status bit; the scan flop of the design (output
       ``QN`` only, no reset), so that a change can also put it on a chain
   * - ``TIELOx1``
     - 2
     - the group's tied inputs, shared out between the two

A group is sized for one small change: a missing enable or condition on up to a few bits, a polarity, a 2:1
multiplexer of one or two bits, or a status bit with a synchronous set and clear (``OAI22`` into ``D``, with a
spare inverter on ``QN``). A wider change takes several groups: an 8-bit multiplexer in a lane's pointer loop
needs the multiplexer cells of about four groups, and a lane channel reaches two. The spares cannot add a
pipeline stage to a data bus (a row buffer's fill path has 68 bits a lane) or change the LFSR's polynomial,
which touches every bit of its 64-step update.

Every spare is LVT, the flavour of the design's logic. The threshold voltage is set by implants in the base
layers, so a metal change cannot change it; a fix at 1 GHz is most likely on a path that is already close to
its limit, and the SLVT share (limit 25%) is kept for the flow's own repairs. RVT would leak less but is
slower at SS.

The groups are spread over the three regions of the floorplan, with more where a change is most likely: the
south region (registers, loader, sequencer, schedule and tagger), the north band (row buffers and the bond
transmitter) and the lane band (the decoders in the lane channels, and the side strips).

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Region
     - Groups
     - Distance plan
     - Extent
   * - south
     - 14
     - 31.0 um
     - below the lane macros, around the schedule macros
   * - north
     - 12
     - 27.0 um
     - above the lane macros; no group in the top six rows
   * - lane band
     - 12
     - 28.0 um
     - the four channels and two side strips between the lowest and highest lane macro edges

That gives 38 groups of 14 cells and 2 ties: 532 spare cells and 76 ties, 608 instances, about 1.6% of the
placed cells. The distance is the largest Manhattan distance from the centre of any standard cell of the region
to the centre of the nearest group of that region: the reach of one new wire from a pin to a group. A change
that connects several pins needs a wire of up to that length for each. The placement stage chooses the centres
from the free rows of each region (every fourth row, outside the hard blockages and the top six rows): it seeds
them at the points farthest from the centres chosen so far and then moves each centre to the middle of the rows
that it serves, measured along the diagonals, which shortens the largest distance, and keeps it on a free site.
It then measures every row of the region outside the hard blockages (the soft blockages at the channel mouths
hold clock and repair buffers) against the centres of the placed groups, and stops if a region is over its plan
figure. On the release floorplan it measures 29.7 um (south), 25.5 um (north) and 26.3 um (lane band); the plan
adds about 1.5 um, since a cell's centre can lie between the measured points. The own check measures the placed
and routed cells themselves.

The groups are placed by ``flow/spares.tcl`` in the placement stage, ahead of global placement. The placer, scan
stitching, the clock tree, the hold repairs and routing must all see them: placed first and fixed, they take
free sites before any logic is spread, and no cell is displaced around them after legalization. The regions are
found from the lane macros' edges, the free sites from the rows and the cells already placed in them (the
taps). The groups stay out of the top six rows of the north band, where the mask bus output stages are pulled
under their pins, and out of the blockages at the channel mouths. Each cell is put at the free site of its
region nearest to its group's centre, ties first, and the supply pins are connected before the cells are made
dont_touch, since ``global_connect`` skips a dont_touch cell.

Every spare is named with the prefix ``spare_``, then its region, group number, type and index (for example
``spare_north_03_nand2x1_1``), so that an ECO script and the sign-off configuration find them by name. The
cells are fixed (status FIRM), and the combinational spares, the ties and the tie nets carry dont_touch, which
keeps them from every repair, resize and buffering step. The flip-flops carry no dont_touch, because a
dont_touch flip-flop on a clock net stops the tree builder; they are on no timing path, so no repair touches
them, and the own check shows that they kept their type and place. Scan stitching leaves every ``spare_`` flop
out of the chains.

Every input is tied low through the two tie cells of its group, and every output is left open. The flip-flops'
clock pins are on the core clock tree. A tied clock would save their clock power (see Cost), but a fix would
then have to run a clock wire of up to the distance figure from the nearest leaf buffer, which loads that leaf
and moves the arrival at its other registers by a few ps, against a worst functional hold slack of 2.9 ps at
FF on the release 1.0 run. On the tree, the tree builder balances them with the other registers and a fix
needs data wires only. A fix in the ``bond_clk``, ``cfg_clk`` or ``rd_clk`` domain would have to move a spare
flop's clock pin to that tree, with the same cost as a tied clock; the spares serve ``core_clk`` logic only.

Cost
~~~~

The own check reports the spares' cost on the routed database (``build/reports/spare_report.rst``): their count
and share of the placed cells, cell area and its share, the core utilization with and without them inside the
fixed outline, and their leakage at TT against the design's. The figures of the release 1.1 run are in
``runs/release_1_1.rst``.

The spare flip-flops also cost hold buffers, through the clock tree rather than through paths of their own. The
functional hold stages of the release 1.1 run inserted 1,998 buffers against 1,352 on the release 1.0 run, and
the first session found 853 endpoints to repair against 482. With the same placement and the 76 spare clock pins
taken off the tree before the clock tree stage, the first two sessions inserted 1,538 buffers for 559 endpoints
(experiment 1 in ``runs/skew_cause.rst``). The spare sinks add 14 leaf clusters and make the register tree about
4 ps slower, and three of the steps set by hand after the tree then come out one step different. The divider
takes a fifth delay buffer, which makes the core-to-bond hold paths 8 ps harder at FF. Lane 2's shift register
gate ends 10.7 ps after the core mean and its fill gates up to 14 ps before it, inside the gate step's 15 ps
window, so 268 of its fill-to-shift paths need repair, against none without the spare clocks. The hang buffer of
``u_sch1`` lands on a tap 40 ps ahead of the mean instead of 89.5 ps. The other 190 or so buffers come with the
placement, which the fixed groups shift as a whole (every register moved by a median of 4.2 um, near a group or
far from one). The rise of the core skew
from 33.1 to 41.9 ps is not caused by the spares. 7.5 ps of it come from one register, lane 2's
``u_rotate.first[24]``, which the tree builder left on a branch net one level above the leaves in the new
placement, with or without the spare clocks on the tree. Without it the skew is 34.4 ps, and the spares lie
inside the spread.

A release that may change the base layers would build the tree without the spare flip-flops and connect their
clock pins afterwards. Connected to the nearest register leaf right after the tree builder (experiment 2), they
kept the hold figures of experiment 1, about 460 buffers fewer than the release 1.1 run (some 34 um2, half a point
of the hold-buffer share), and the tree needs no leaf buffers of its own for them. The cost falls on the leaves
that take them. Those registers came 1.1 ps later on average and 11.2 ps on the leaf that took the north groups
06 and 11 from 43 to 62 um away, and two north groups became the latest pins, 4.5 ps more skew. That release
would therefore give each group farther than about 20 um from a register leaf a small buffer of its own beside
the group, hung on a tap as the macros are, before the hand-set steps run. Two changes of the tree step would
help with or without spares, since both act on any change of placement: balancing each lane's fill gates against
its own shift gate instead of each gate against the core mean, and moving a register that the tree builder
leaves on a branch net to its nearest leaf. Neither was run, and the 1.1 base keeps its tree.

Scan of used spares
~~~~~~~~~~~~~~~~~~~

A spare flip-flop that a metal-only change puts into service stays out of the scan chains. Its SE and SI stay on
the group's tie-low net, D and QN carry the function, and CLK stays on the core clock tree. Putting it on a chain
in metal would take three new nets for each flop (SI from the chain, SE from the scan enable and QN to the next
scan input) and would add a scan path from a nearby flop that is hold-critical in shift mode at FF. After the
base layers are fixed, only spare buffers could repair that hold. The scan flush check (``make scan-flush``)
lists the flops that the patch names as functional and not in scan, accepts exactly those, and fails on any other
flop off a chain and on any spare flop on one.

The cost of release 1.2 (``eco/group_drops.eco``), from ``make scan-flush`` on the ECO stage's
``build/metal_eco/6_final.odb``, is 2 of the 9,527 functional flip-flops (0.021%) outside the 16 chains, which
hold the other 9,525. The cells of the change, its 6 spares and the 2 counter gates that ``group_drop`` drives
(``_53720_`` and ``_53838_``), have 31 signal pins, or 62 stuck-at faults of the 274,198 on the logic cells (two
a pin, uncollapsed). A test with one capture cycle can neither load the two flops nor observe their D pins, so it
detects 4 of the 62, the B and Y faults of ``_53838_``. No test detects 10 of them, on the pins that are tied or
act only through a tie (B1 and B2 of the AO22, SI of both flops and their SE stuck at 0). The other 48 (0.018% of
the logic's faults) need a sequential test of two to four capture cycles, which sets ``drop_seen``, then
``group_drop``, and captures the error counter last. The loss reaches past those cells: with ``group_drop``
unknown, the enable of ``u_csr.error_count[4]`` is unknown in a one-capture test, and 157 of the 356 stuck-at
faults on the 48 cells that feed the counter's D pins need ``group_drop`` at a known value (a three-valued
simulation of that cone, ``doc/design_review.rst``, R52), 149 of them on 42 cells outside the change. These counts
follow from the netlist; the flow runs no test pattern generator, so no fault coverage is measured.

Metal-only change of release 1.2
--------------------------------

Release 1.2 changes one function on the base layers of release 1.1: ``TAG_DROPS`` counts groups with one or more
dropped tags instead of dropped tags (``doc/interface.rst``, Tags). The change is made in the RTL with that
reason, and in the layout by connecting spare cells in metal. Cells, their places, the clock tree, the ports
and the outline are those of release 1.1, and only wires and vias on V1 and M2 to M7 change.

Base database
~~~~~~~~~~~~~

The start database is release 1.1's ``6_final.odb``, built by release 1.1's own flow from its commit
``091a342``. ``make base`` extracts that commit into ``build/base_1_1/`` with ``git archive`` and runs its own
``make gds final`` there at 8 threads, the thread count of the release 1.1 run, so the flow of later commits
never touches it. ``make signoff`` builds it first, and it needs the repository's history for that. The rebuilt
base must give the release 1.1 run's ``6_final.def`` byte for byte (its sha256 is in the Makefile), or
``make base`` stops; the GDS and the database carry dates and are not compared byte for byte.

Size of the change
~~~~~~~~~~~~~~~~~~

The changed RTL adds two registers to the tagger and moves one counter's event. Synthesized with the flow's
script and compared with release 1.1's netlist (``scripts/netlist_diff.py``, written by the ECO stage to
``build/metal_eco/reports/netlist_diff.txt``), it has:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Difference
     - Function
   * - register ``u_tagger.drop_seen`` added
     - set by a dropped tag, cleared by a core reset or a swap; ``drop_seen <= !(rst || swap) && (drop_seen || drop)``
   * - register ``group_drop`` added
     - the first dropped tag of a group; ``group_drop <= drop && !drop_seen`` (``drop`` already includes ``!rst``)
   * - ``u_csr.error_count[4]`` enable
     - counts ``group_drop`` in place of ``tag_drop``; ``ERR.tag_drop`` keeps ``tag_drop``
   * - two unnamed registers renumbered
     - the same registers, numbered differently by synthesis (``_55287_``, ``_55288_`` to ``_55237_``, ``_55238_``)

Every other difference is in the combinational cells that technology mapping gives (33,390 cells before, 33,366
after). In the routed database the change needs two flip-flops and five gates, and the move of the counter's two
enable gates from ``tag_drop`` to ``group_drop``. The existing nets that it joins are found by a pin on each:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Signal
     - Pin on the net
     - Function
   * - ``drop_next``
     - ``tag_drop$_SDFF_PP0_/D``
     - ``busy && !fifo_ready && !rst``, the per-tag drop before its register
   * - ``tag_drop_n``
     - ``tag_drop$_SDFF_PP0_/QN``
     - ``!tag_drop``; its loads whose fan-out reaches only ``u_csr.error_count[4]`` move to ``group_drop_n``
   * - ``swap_n``
     - ``place3227/Y``
     - ``!swap``, buffered from the row buffer's swap register
   * - ``reset_n``
     - ``place2927/Y``
     - ``!rst`` of the core domain (high in test mode)

Patch
~~~~~

The patch (``eco/group_drops.eco``) uses six cells of the spare group ``south_09``, whose centre lies 16 um north
of the tagger's drop logic. Its distance to the pins that the change joins, measured between cell centres by the
ECO stage, is within the south region's plan figure of 31 um.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Spare (group ``south_09``)
     - Function
     - Pins joined, distance from the spare
   * - ``invx2_0``
     - ``drop_next_n``
     - A on ``drop_next``: the AND3 that drives it 22.5 um, ``tag_drop``'s D 23.8 um
   * - ``nand2x1_0``
     - ``seen_clear = !(reset_n && swap_n)``
     - A on ``reset_n``: nearest of its 57 loads 12.7 um; B on ``swap_n``: nearest of its 52 loads 6.6 um
   * - ``aoi22x1_0``
     - ``drop_seen_next``
     - A1 and A2 on ``seen_clear``, B1 on ``drop_seen_n``, B2 on ``drop_next_n``: all within the group
   * - ``sdfhx1_0``
     - register ``drop_seen``
     - D on ``drop_seen_next``, QN drives ``drop_seen_n``: within the group
   * - ``ao22x1_0``
     - ``group_drop_next = drop_next && !drop_seen``
     - A1 on ``drop_next`` (as the inverter), A2 on ``drop_seen_n``; B1 and B2 stay tied low
   * - ``sdfhx1_1``
     - register ``group_drop``
     - D on ``group_drop_next``, QN drives ``group_drop_n`` to the counter's enable gates 29.5 and 30.1 um away

Nothing else connects: the AO22's second term stays on its tie, and the flip-flops' scan inputs and enables stay
tied low, since the used flip-flops stay out of scan (Spare cells, Scan of used spares). The move of the counter's
loads finds them by query: of the loads of ``tag_drop_n``, those whose fan-out reaches registers of
``u_csr.error_count[4]`` alone (``_53838_/A1`` with one register, ``_53720_/A`` with fifteen). ``tag_drop`` keeps
its loads into ``ERR`` and its scan path, so no cell is left without a load.

ECO stage
~~~~~~~~~

``flow/spare_eco.tcl`` reads the start database and the patch, starts the incremental global route, takes the
named spares off their ties, connects them, and checks that no cell was added, removed, moved or resized and that
no output lost its last load. It then marks every spare, used or not, the flip-flops among them, and every tie
net dont_touch, since no clock tree is built after it. The changed nets lose their wires and get new guides from the incremental global
route; the detailed router then routes them on M2 to M7, reaching the cells' M1 pins with V1 vias, and repairs
what they break in their neighbours' wires. The stage writes ``build/metal_eco/6_final.odb``, its DEF, the lists
of used spares and changed nets, and the reports; ``flow/gds.py`` streams the GDS from the DEF as before.
Sign-off judges the result as a metal-only change with its ``frozen`` check against the start database.

The 1,200 MHz grade
-------------------

Release 2.0 builds the same block, outline and macros for a 1.2 GHz core clock on new base layers, and one
database signs off at both grades: level ``cec`` (``signoff/cec.toml``, 1.0 GHz) and level ``cec_1200``
(``signoff/cec_1200.toml``, 1.2 GHz). Both configurations include their locked limits and
``signoff/cec_common.toml`` (macros, crossings, port budgets that both grades share, the files of the build).

Constraints
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - Level ``cec``
     - Level ``cec_1200``, bound
     - Level ``cec_1200``, constrained and simulated
   * - ``core_clk``
     - 1.0 ns
     - 0.8333 ns
     - 0.832 ns
   * - ``cfg_clk`` (2:1, edge-aligned)
     - 2.0 ns
     - 1.6667 ns
     - 1.664 ns
   * - ``bond_clk``, ``mask_clk`` (4:1, generated)
     - 4.0 ns
     - 3.3333 ns
     - 3.328 ns
   * - ``rd_clk``
     - 2.5 ns
     - 2.5 ns
     - 2.5 ns
   * - ``scan_clk`` (shift mode)
     - 10 ns
     - 10 ns
     - 8.32 ns (ten core periods)

The bench builds ``core_clk`` from two half periods with 1 ps precision, so the grade runs at 832 ps, the
largest period under the bound whose half is a whole number of ps; ``cfg_clk`` is exactly twice it, so that the
timer finds the common period of the two. ``constraints/cec_func.sdc`` and ``cec_shift.sdc`` read the core period
from ``cec_core_period`` (1000 ps when unset); ``constraints/cec_1200_func.sdc`` and ``cec_1200_shift.sdc`` set it
to 832 and read them. Every budget in ns stays: the west stream's 450 ps and the strobes' 550 ps input delays,
AXI 1.0 ns, the mask bus window, the tags. What follows the period: ``cfg_clk``; the tag FIFO's crossing bound,
one core period (832 ps: the write pointer can step on consecutive core edges); the reset inputs' bound, one core
period; in shift mode ``scan_clk`` at ten core periods and the tester budget, a fifth of it (1.664 ns).
``design_1200.json`` states the grade's clocks for the bench and sign-off's design checks.

The flow builds for the faster grade: synthesis maps for 832 ps (``CORE_PERIOD_PS`` in the Makefile) and every
stage reads the grade's SDC. Hold does not depend on the period except through ``mask_clk``'s window, whose
hold margin is smaller at 1.2 GHz (0.33 ns against 0.5 ns), so the 1.2 GHz constraints cover the 1.0 GHz ones.

Gap before any change
~~~~~~~~~~~~~~~~~~~~~

``runs/grade_1200_trial.rst``: release 1.2's netlist (synthesis at 832 ps gave the same file) placed at 832 ps
with ideal clocks. Starting utilization on level ``cec``'s outline 55.99% (plan: 56%). Every path class keeps
67 ps or more at placement except the west stream inputs (+0.1 ps, eight cells of the loader's header check after
the port). Release 1.1 lost 39 ps on that class between placement and sign-off (+63.8 to +24.6 ps at 1.0 ns),
which would leave it near -39 ps at 832 ps, the strobes near +28 ps and ``ms_tready`` near +48 ps.

Fixes by class
~~~~~~~~~~~~~~

West stream inputs (fail). The loader gets an input register: ``ms_tdata``, ``ms_tvalid`` (as the beat taken)
and ``ms_tlast`` go straight into flip-flops, and the record parser works on that register one cycle later, with
the load window delayed by the same cycle. ``ms_tready`` is decoded from the parser's next state, so the port
takes beats in exactly the cycles in which release 1.2's loader takes them and every beat in the register is
parsed; the bench's acceptance checks see no change. The store writes leave one cycle later: the last write
reaches the macros in the third cycle after the window closes, one cycle before ``lane_start`` and the schedule
read, which the sequencer starts at ``close_age`` 3 (the lanes' and the schedule's assertions check that no write
meets a read). The port path becomes a buffer and a flip-flop; the header check moves to a register-to-register
path of 802 ps. The new port path is ``ms_tready``: from the parser's registers through the header check to the
output, inside the 352 ps that its 450 ps budget leaves; it is judged at placement.

Strobes (+67.1 ps at placement). No RTL change (the strobe register is the first of the counted chain). The strobe
registers stand by their pins and their input buffers are the first candidates for SLVT if the routed figure
falls under 20 ps.

Macros (G5). With ideal clocks the paths into the macros keep +181.6 ps and those out of them +153.7 ps. A macro
clock that leads the register mean by t takes t from the first and gives it to the second. Release 1.2's
schedule (55 to 80 ps early at sign-off, stage aim 88 ps) was set for hold into the macros at FF; at 832 ps it
leaves setup into them about +15 ps after the tree. The grade's schedule balances the two setup figures, with
what the tree and wires take from each left to the measurement: the window at sign-off is 15 to 45 ps early
(aim 30 ps), and the stage aims at 40 ps (see below). Hold into the macros, which needs about 50 ps at every corner, is then paid by hold buffers on
their inputs. The offset table of the clock report gives setup and hold slack into each macro at SS and FF.

The first release runs of the grade did not hold that window. In the clean run of ``d139360`` (run B,
``runs/release_2_0.rst``) the clock tree stage left the pins 0.3 ps late to 44.5 ps early and sign-off measured
9.5 ps late to 38.5 ps early (six of 18 outside the window at SS). A pin's second trim moved it by up to 47 ps,
not 15, and the pins drift as trims, placement and the register mean change, so lane 1's ``u_rcp0`` and
``u_rcp2`` and ``u_sch1`` ended late with two trims each. The stage now times each trim after placement and
takes it out again when it leaves its pin further from the aim; then takes the last trim off any pin still more
than 8 ps late, and gives a late pin without trims a faster hang buffer. Between that stage and sign-off the pins
lost 3.7 to 16.7 ps (mean 8.3 ps), so the stage aims at 40 ps. On run B's scan database at 8 threads (the clean
run's input) the stage put all 18 pins 37.7 to 47.8 ps early, against 0.3 ps late to 44.5 ps early before. Run C
(``20147db``, the release run) repeated those stage figures exactly, and sign-off measured all 18 pins 21.3 to
42.3 ps early at SS (loss 3.0 to 17.3 ps), with setup into the macros +58.1 ps at 0.832 ns and hold into them
+7.3 ps at FF.

Spare flip-flops (release 1.1's finding, ``runs/skew_cause.rst``). The 76 spare flip-flops come off the core
tree before the tree builder runs and are hung on their nearest register leaf after it, ahead of the hand-set
steps, as in experiment 2 there.

Other classes: no change. The swap register drives the shift halves' loads and clock gates at +220.6 ps; it is
duplicated only if a routed report shows the class failing. Pipelining inside the lane decode is not needed at
placement.

Floorplan. The outline is the one fixed at the RTL freeze (G7): ``flow/floorplan.tcl`` lays the core out at
194.994 x 162.540 um instead of sizing it from 56% of the netlist, which the first release run of the grade
did (its die came out 0.162 um wider and failed sign-off's die-area goal). The grade's netlist starts at
56.08% on it.

Setup in the routed ECO stage. The input register leaves the west stream's header flag (``in_payload_header``)
with the port's decode: three cells after the input buffer. The hold stages put their buffers for the input
register beside it on the port net, ahead of the split, so the flag's path carries them too (about 97 ps for
three ``BUFx2`` at SS on the first release run). Its slack came out +6.3 ps at global route on that run and
-9.7 ps on the second, whose placement differs. The ECO stage therefore moves every LVT or RVT data cell of a
path that ends within 15 ps of setup at SS to its SLVT twin, before its hold passes (``flow/eco.tcl``, pass
``slvt``); the twin has the same footprint, so no wire changes, and hold buffers and clock cells keep their
flavour.

Hold buffers of the input register (release 2.1). On run C the register's hold delay stood on the port net
ahead of the port buffer, where the flag's decode splits off: four ``BUFx2`` (127 ps at SS) on
``ms_tdata[22]``, three from the first hold session and one from the shift-mode stage. The hold stages now give
each input register whose port buffer also drives logic (the 14 header bits ``ms_tdata[0..3]``, ``[16..24]``
and ``ms_tlast``) a buffer of its own on the port net, and put the register's hold delay at its pin, one
``BUFx2`` a round until its hold slack at the loaded corners reaches the repair's margin, ahead of each hold
repair (``flow/stream_branch.tcl``). A branch alone was not enough: the repair buffers a driver for all of its
loads that miss hold, the flag's own path misses hold at FF without the shared buffers (up to 7.5 ps on run C's
final database with sign-off's FF parasitics, the changed nets estimated from placement), and on a rerun of the
hold stages from run C's clock tree database with the branch alone the flag's class came to -0.2 ps at the hold
stage with three shared buffers left on ``ms_tdata[0]``. With the hold delay at the pin, the same rerun
(``flow/cts_hold.tcl`` in its three sessions and ``flow/shift_hold.tcl``, 4 threads) put 68 buffers at the 14
registers' pins and none on a port net ahead of a register's branch, and the west stream class came to +26.8 ps
at the hold stage and +20.4 ps after the shift-mode stage, against -5.7 and -7.7 ps on run C's databases of
those stages (placement estimates, SS, 0.832 ns, the class report of ``20147db``). What remains on the flag's
path are its own hold buffers. The routed stages were not rerun with this change before the release run of
release 2.1 (``runs/release_2_1.rst``: the class at +33.1 ps on its final database at 0.832 ns).

If a class still fails after routing and the ECO stage, the next attempt names its path and fixes its cause;
after three attempts the best period and what limits it are listed as pending rows of ``cec_1200``, and level
``cec`` is signed off on the new database.

Power
-----

M1 rails and M2 followpins as the kit draws them, M5 and M6 straps across the core, M7 straps as the block's
supply pins, and a macro grid on M5 over each macro joining its M4 supply pins. Power at TT is estimated as
51 mW for the macros plus 25 to 40 mW of logic; the 3% limit is 21 mV at 0.70 V, fed at the M7 pins.

Power recovery (release 2.1)
----------------------------

The sensor's power budget is set at the 1.2 GHz grade. Release 2.0 draws 120.8 mW at 1.0 GHz and 144.6 mW at
1.2 GHz on the workload at TT (run C, the sign-off power check). ``runs/power_2_0.rst`` breaks that down by
class and unit: the fixed macro estimate of the limits 51.0 / 61.2 mW, the macro views' clock pins 48.4 / 58.2
mW (every macro clocked in every core cycle, 1.345 pJ per edge whatever ``ce_in`` is), the clock network 7.4 /
8.9 mW, registers 7.3 / 8.8 mW, combinational logic 4.0 / 4.8 mW, leakage 2.45 mW. Release 2.1 recovers power on
new base layers with the same function, outline, macros, levels, modes and limits. Target: 90 mW or less at
1.0 GHz and 108 mW or less at 1.2 GHz, judged by goals on ``power_mw`` in ``signoff/cec.toml`` and
``signoff/cec_1200.toml``.

.. list-table:: Recovery by class, expected from run C's activity (mW at 1.0 / 1.2 GHz)
   :header-rows: 1
   :widths: 24 40 18 18

   * - Class
     - Change
     - Before
     - Expected after
   * - macro clock pins
     - a clock gate per macro, open in the cycles with ``ce`` high
     - 48.4 / 58.2
     - 6.9 / 8.3
   * - tag FIFO words
     - a clock gate per word (16), open in the cycle that writes it
     - 1.24 / 1.49 (registers) and their share of the tree
     - about 0 and a smaller tree
   * - the new gates
     - 18 macro gates (ICGx4DC to ICGx8DC, sized in the clock tree stage) and 16 ICGx1 cells
     - 0
     - under 0.1
   * - total
     -
     - 120.8 / 144.6
     - about 77 / 92

Measured on release 2.1's release run (``runs/power_2_1.rst``): 76.1 / 91.0 mW in all; macro clock pins 6.9 /
8.3 mW; the tag FIFO's registers 0.12 / 0.13 mW; the clock tree's buffers 5.9 / 7.1 mW.

The expected macro figure is each macro's duty of ``ce_in`` in run C's workload times its clock-pin power:
0.40 for each dictionary bank (its 10 reads per row and the loader's dictionary writes, which go to all four
lanes' copies), 0.06 to 0.08 for the recipe banks and 0.075 for the schedule banks.

Macro clock gates. ``cec_sram_256x64`` and ``cec_sram_256x32`` take the macro clock through ``cec_macro_icg``
(an ICGx8DC cell, test enable tied off) with enable ``ce && !test_mode``. A 25 fF macro clock pin needs a strong
gate: an ICGx1 would give about 150 ps of delay and 310 ps of slew there at SS against the macro's
characterized 227 ps. The enable is the bank's ``ce`` itself, which is decoded from registers and, for the
recipe banks' link reads, from bank 1's output (the pointer loop); no earlier register is needed if the trial
shows these paths meet the gate's deadline. While ``test_mode`` is 1 every macro gate is closed: in scan the
registers behind ``ce`` and ``we`` carry pattern bits, and an open gate would write shifted data at shifted
addresses (release 2.0 overwrote the store in shift). The store therefore keeps its contents through scan test
(``interface.rst``, Scan test). Leaving test, the registers hold the last pattern until the synchronized core
reset takes hold on the third core edge, and in the store-keep test's exit through the resets that pattern wrote
7 words (``runs/store_keep_2_1.rst``), so the specification asks for a reload after scan test.

Enable timing. The gate's clock pin and the macro's clock pin are both early by the SRAM offset; the gate sits
at the macro's pin, so the gate's clock pin leads the macro pin by the gate's delay (about 35 to 40 ps at SS).
The enable's cost against ``ce_in`` is that delay plus the difference between the gate's enable setup and the
macro's ``ce_in`` setup (55 ps, derated view), about 30 to 40 ps in all. Budgets at 832 ps from run C's final
database: the pointer loop into ``u_rcp*``'s ``ce_in`` +187.3 ps, so about +150 ps at the gates; the worst
path into the macros, +58.1 ps, is an address path from ``lane_start``, whose ``ce`` term is one OR shorter.
The gate enables are a path class of their own in ``flow/path_classes.tcl``; enable hold is reported at FF in
both modes (in ``shift`` the enables are held at 0 by ``test_mode``).

Clock tree. The gate is the macro's hang point: the clock tree stage takes the gate's clock pin off the core
tree before synthesis, places the gate at the macro's clock pin (its output is one short wire to one pin) and
hangs it where the hang buffer of release 2.0 was, with the trims before it. The SRAM window (15 to 45 ps ahead
of the register mean at SS, at the macro pins) holds with the gate's delay inside it.

Register clock gates. The tag FIFO's 1,024 word registers are written four times per 48-cycle group and take
1.24 mW of their own at 1.0 GHz besides the tree that drives them: each word gets a ``cec_icg`` with enable
``write_take`` and its write address, test enable ``scan_en`` as for the row buffers' gates. The words have no
reset, so no ``load || rst`` term is needed (a gated group with a synchronous reset would keep its value through
a reset whose load enable is 0). The lanes' decode pipeline carries a word in 10 of 48 cycles; its five stages
(dictionary word with the rotation amount, rotate stages 1 and 2, scramble, transport), 256 to 280 bits per lane
each, take 0.41 mW per stage at 1.0 GHz. Commit ``3f8f401`` gave each stage of each lane a ``cec_icg`` enabled by
the pipeline's ``word_valid`` bit (20 gates); the clock tree stage on its netlist (trial of release 2.1,
``runs/release_2_1.rst``) spread the functional registers over 317.2 to 390.3 ps at SS (mean 338.1 ps), against
302.1 to 354.8 ps (mean 330.8 ps) on the same flow without these gates, which leaves too little of the 80 ps skew
limit for routing; the gates were taken out again, and their 2 to 2.5 mW stay unrecovered. Not gated either: the
row recipe registers (``row_index``, ``row_rotate``, 0.53 mW, loaded once per row) and the scrambler state, whose
loads are decided by ``found``, which comes from recipe bank 1's output through the link test in the pointer
loop; a gate's enable setup there (about 80 ps at SS against the register's 30 ps) would cost the loop's margin.
Registers with a synchronous reset (sequencer and CSR counters, ``fill_word``) are not gated.

Function and proof. An assertion in each SRAM wrapper checks that every access cycle of functional mode gives
the macro a clock edge. Since release 2.1 each macro's clock passes through a clock gate that is open only in the bank's access cycles
(enable ``ce && !test_mode``), so after a cycle without access the macro sees no edge and holds its output, and the
model's unknown output after an idle edge no longer appears in simulation. The macro clock gate bench
(``make macro-gate``, ``tests/macro_gate/``, in the own checks and in CI) keeps the proof that no bank output is
used after a cycle without access. It runs the locked bench, unchanged, with a checker bound into
``cec_sram_256x64`` and ``cec_sram_256x32``. At each rising edge of the wrapper's ungated clock without an access
(``ce`` low or ``test_mode`` high), the checker overwrites the macro model's held ``rd_out`` with a fresh random
word, a nonblocking deposit at the same edge at which the model used to write its unknown value; the next macro
edge writes ``rd_out`` again. Verilator simulates two states, so the random word stands in for the unknown
value: a design that uses a held output takes a random word into the lane or the sequencer and fails the bench's
comparison with its model. The checker also counts, for each macro, the access cycles (``ce`` high at a rising
edge of the ungated clock while ``test_mode`` is 0) and the rising edges of the macro's gated clock, and each run
passes only when the locked bench prints ``BENCH PASS`` and the two counts are equal and not zero for all 18
macros. Equal counts show that the gate gives exactly one macro edge per access and none otherwise: a missed
access (a lost read or write, which the wrapper's assertion also stops on) gives fewer edges, and an enable stuck
open or wider than the access gives more, which costs power and changes no output (with the enable stuck open
the locked bench prints ``BENCH PASS`` in all 20 runs, and the mutation check's rules set aside a mutant that changes
only a RAM's pins while it is idle). The bench runs the ten runs of ``design.json`` at 0.832 ns and at
1.0 ns. On commit ``e1a2ffd`` all 20 runs pass; in the workload run at 0.832 ns (78,115 core clock edges, loading
included) each dictionary bank takes 31,960 macro edges (40.9%), the recipe banks 3,886 to 5,642 (5.0 to 7.2%)
and the schedule banks 5,863 (7.5%). The own checks' self-test (case ``gate``) shows the bench failing on the edge
counts with a 256x64 gate enable stuck open (``tests/macro_gate/enable_stuck_open.patch``), and failing the
bench's comparison with a lane that loads its row recipe from the recipe banks one cycle after ``found``
(``tests/macro_gate/stale_recipe_output.patch``), which passes the same runs when the held outputs are left as
they are.

A scan test on the netlist (the store-keep test) loads the store, shifts random bits through every chain with
``test_mode`` at 1, returns to functional mode and finds the store unchanged; it fails with the gates held open
in test.

Size
----

``COLS`` was set from the first synthesis, to come nearest the planned 50,000 placed instances. Figures are
from the placements recorded in ``runs/first_placement.rst`` and ``runs/placement_cols640.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan estimate
     - ``COLS = 512``
     - ``COLS = 640``
   * - flip-flops
     - about 9,000
     - 8,481
     - 9,525
   * - synthesized cells, macros included
     - 25,000 to 35,000
     - 31,062
     - 33,390
   * - standard-cell area with scan flops
     - 5,300 to 7,000 um2
     - 5,144 um2
     - 5,654 um2
   * - placed instances with taps and placement repair
     - 
     - 35,728
     - 38,146

At ``COLS = 512`` placement, taps and repair added about 4,700 instances to the synthesized cells; the clock
tree and hold buffers add more after placement. The largest ``COLS``, 640, comes nearest the planned count, so
the design uses it. The standard-cell area came out at the low end of the plan's estimate, and each ``COLS``
step of 64 moves about 520 flip-flops and 1,200 placed instances, more than the plan's 850. No logic is added to reach a size.
