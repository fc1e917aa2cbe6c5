Anchorage-CEC interface
=======================

This document specifies what is seen at the ports and in the registers of ``cec``, the coded exposure
controller of one column slice. A bench that drives the ports and checks the outputs against these rules
needs nothing else. Sizes are given for ``COLS`` columns per slice (``WORDS = COLS/64`` words per row); the
delivered design has ``COLS = 640``, so a row has ten words.

Ports
-----

All data ports are synchronous to the clock named in the table and sampled on its rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - 500 MHz register clock, edge-aligned with ``core_clk`` (every rising edge of ``cfg_clk`` is a rising edge
       of ``core_clk``)
   * - ``rd_clk``
     - in
     - 1
     -
     - 400 MHz readout clock, asynchronous to the others
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock, used only while ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the core and bond domains, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - reset of the register domain, active low
   * - ``rst_rd_n``
     - in
     - 1
     - async
     - reset of the readout domain, active low
   * - ``ms_tdata``
     - in
     - 64
     - core
     - mask stream data (AXI4-Stream)
   * - ``ms_tvalid``, ``ms_tlast``
     - in
     - 1
     - core
     - mask stream valid and end of record
   * - ``ms_tready``
     - out
     - 1
     - core
     - mask stream ready
   * - ``tg_sof``
     - in
     - 1
     - core
     - subframe start strobe, given together with the ``tg_grp`` of group 0
   * - ``tg_grp``
     - in
     - 1
     - core
     - group strobe, one core cycle wide, one per four-row group
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - 
     - 
     - cfg
     - AXI4-Lite slave: ``cfg_awaddr[11:0]``, ``cfg_awvalid``, ``cfg_awready``, ``cfg_wdata[31:0]``,
       ``cfg_wstrb[3:0]``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``,
       ``cfg_araddr[11:0]``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``,
       ``cfg_rvalid``, ``cfg_rready``
   * - ``cfg_irq``
     - out
     - 1
     - cfg
     - interrupt, active high, level
   * - ``mask_data``
     - out
     - 256
     - mask
     - mask beat, lane ``l`` on bits ``[64l+63:64l]``
   * - ``mask_grp``
     - out
     - 10
     - mask
     - group address (0 to 767) of the beats on the bus
   * - ``mask_valid``
     - out
     - 1
     - mask
     - a beat is on the bus
   * - ``mask_clk``
     - out
     - 1
     -
     - forwarded 250 MHz clock; the pixel die captures on its rising edge
   * - ``tag_data``
     - out
     - 64
     - rd
     - row tag (valid/ready stream)
   * - ``tag_valid``
     - out
     - 1
     - rd
     - tag valid
   * - ``tag_ready``
     - in
     - 1
     - rd
     - tag ready
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan
     - scan chain inputs and outputs
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - 1 selects ``scan_clk`` for every domain, holds the synchronized resets inactive and stops the SRAM
       clocks, so the store (dictionary, recipes, schedule) keeps its contents while it is 1 (see Scan test);
       0 in functional use

Mask stream
-----------

The frame DMA sends records on the AXI4-Stream port. A transfer takes place on a ``core_clk`` edge where
``ms_tvalid`` and ``ms_tready`` are both 1. One record is one packet: its last beat carries ``ms_tlast``. The
first beat of a record is its header.

.. list-table:: Record header
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - kind
     - 0 null, 1 dictionary words, 2 dictionary fill, 3 recipes, 4 schedule entries; 5 to 15 are unknown
   * - 7:4
     - lanes
     - lanes whose recipe banks a recipe record writes (bit ``l`` for lane ``l``); ignored by other kinds
   * - 15:8
     - start
     - first entry address
   * - 24:16
     - count
     - number of entries, 1 to 256
   * - 63:25
     - 
     - ignored

.. list-table:: Record kinds
   :header-rows: 1
   :widths: 20 20 60

   * - Kind
     - Payload beats
     - Effect
   * - null
     - 0
     - nothing; the header carries ``ms_tlast``
   * - dictionary words
     - count
     - payload beat ``i`` is written to dictionary entry ``start + i`` of all four lane copies
   * - dictionary fill
     - 1
     - the payload word is written to dictionary entries ``start`` to ``start + count - 1`` of all four copies
   * - recipes
     - 3 x count
     - beats ``3i``, ``3i+1`` and ``3i+2`` are words 0, 1 and 2 of recipe ``start + i`` in every lane selected by
       ``lanes``
   * - schedule entries
     - count
     - payload beat ``i`` is schedule entry ``start + i``

A record is malformed when its kind is unknown, its count is 0, ``start + count`` exceeds 256, or ``ms_tlast``
comes on another beat than the last one that the header implies (too early or missing). On a malformed record
the loader stops writing, sets ``ERR.record``, adds one to ``REC_ERRORS`` and discards beats up to and including
the next beat with ``ms_tlast`` (none if the malformed beat carried it). The beat that makes the record malformed
(the one with an early ``ms_tlast``, or the last one without it) is not written. Words written before the fault
stay written; recipe words are written as they arrive, so the words of a cut recipe before the fault stay
written.

After each core reset the loader discards beats up to and including the next beat with ``ms_tlast``, because
the reset may have cut a record. The DMA must therefore send a null record after every core reset and before
its next real record. The null record is discarded if the reset fell between records and ends the discarding
otherwise; in both cases no real record is lost. A core reset keeps a record whole when ``ms_tready`` was 1 on
an edge after the record's last beat (for a fill, its payload beat) and before the reset took effect. The DMA
sends every other record that it had begun again, after the null record: among them a record whose last beat
was accepted in the last cycle before the reset took effect, and a fill after whose payload beat ``ms_tready``
did not return to 1, because the reset stopped its writes.

``ms_tready`` is 0 while the core domain is in reset. Otherwise the loader accepts header beats and discarded
beats at once, and payload beats only while the store is free of lane reads (the load window, see below). A
dictionary fill holds ``ms_tready`` at 0 while it writes its ``count`` entries, one per core cycle of the
window. The beat after the fill can be accepted from the ``count``-th edge after the edge of its payload beat,
if the window stays open during the writes.

Since release 2.0 the loader registers each accepted beat and parses it in the next cycle, and ``ms_tready``
is decided without the header's range check (``start + count`` over 256). One case shows at the port: after a
header that fails only that check, the next beat is a discarded one, but while the load window is closed
``ms_tready`` stays 0 for one cycle more before it is accepted (release 1.2 accepted it at once). Acceptance is
unchanged in every other case, and the writes into the store, the record errors and their count come one core
cycle later than in release 1.2. A beat accepted in the last cycle before a core reset takes effect is neither
stored nor counted, as in release 1.2, whose write and error for it met the reset one stage later.

Store formats
-------------

.. list-table:: Recipe words (one recipe, one address in the three recipe banks of a lane)
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0
     - ``8k+7:8k``
     - ``index[k]``, dictionary entry of slot ``k`` (k = 0 to 7)
   * - 1
     - ``6k+5:6k``
     - ``rotate[k]``, left rotation of slot ``k`` in bits (k = 0 to 7)
   * - 1
     - 55:48
     - ``next``, recipe address named by a link
   * - 1
     - 56
     - ``link``: this recipe only names another one (``next``)
   * - 1
     - 57
     - ``last``: the group after this one starts again at the lane's base recipe
   * - 1
     - 63:58
     - ignored
   * - 2
     - 63:0
     - ``seed``, initial state of the scrambler

.. list-table:: Schedule entry (one 64-bit word)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``8l+7:8l``
     - ``base[l]``
     - base recipe address of lane ``l`` (l = 0 to 3)
   * - 39:32
     - ``next_entry``
     - schedule entry of the following subframe
   * - 41:40
     - ``user``
     - copied into bits 1:0 of the flags of every tag of the subframe
   * - 63:42
     - 
     - ignored

Decoding
--------

A subframe has 768 groups of four rows; row ``4g + l`` of group ``g`` is decoded by lane ``l``. The first
subframe after enable uses schedule entry 0; each subframe's entry names the next one in ``next_entry``.

The start recipe of lane ``l`` for group ``g`` is ``r(0) = base[l]`` and
``r(g+1) = base[l]`` if the recipe at ``r(g)`` has ``last`` set, else ``(r(g) + 1) mod 256``. Only the start
recipe's ``last`` bit counts. If the recipe at the current address has ``link`` set, the lane moves to its
``next`` address; a row may follow at most eight links. The first recipe without ``link`` is the row's recipe.
If the ninth link is still set, the row is sent as zeros, ``ERR.link`` is set, ``LINK_ERRORS`` counts one, and
the tag of that row has flag bit 2 set.

Word ``w`` (0 to ``WORDS - 1``, columns ``64w + 63`` down to ``64w``) of the row is::

    k        = w mod 8
    word(w)  = rotl64(dictionary[index[k]], rotate[k]) XOR s(w)
    s(0)     = seed
    s(w + 1) = A^64(s(w))

where ``A`` is one step of the Fibonacci shift register ``x^64 + x^63 + x^61 + x^60 + 1``:
``A(s) = {s[62:0], s[63] ^ s[62] ^ s[60] ^ s[59]}``, applied 64 times between words. A seed of zero gives no
scrambling.

Mask bus
--------

The bus runs on the forwarded clock ``mask_clk`` (250 MHz, high for two core cycles). Beats are launched on
the rising edge of the internal ``bond_clk`` (``core_clk`` divided by 4), and ``mask_clk`` rises three core
cycles after each launch. At the ports, ``mask_data``, ``mask_grp`` and ``mask_valid`` are valid from 1.6 ns
before to 0.5 ns after each rising edge of ``mask_clk``.

A group is sent as ``WORDS`` consecutive beats with ``mask_valid`` at 1: beat ``b`` carries word ``b`` of the row
of lane ``l`` on ``mask_data[64l+63:64l]``, and ``mask_grp`` holds ``g`` during all of them. Between groups,
``mask_valid`` is 0 and ``mask_data`` and ``mask_grp`` hold their last values.

Strobes and sending
-------------------

``tg_grp`` is a one-cycle strobe per group, at least 48 core cycles after the previous one; ``tg_sof`` is 1 in
the same cycle as the ``tg_grp`` of group 0 and 0 otherwise. After enable the controller decodes group 0 of
entry 0 and then waits for a strobe with ``tg_sof``; until then every ``tg_grp`` without ``tg_sof`` is ignored.
A ``tg_grp`` with ``tg_sof`` sampled from the core edge after the one that accepts the ``CTRL`` write, before
group 0 is decoded, is an underrun of group 0, and the next ``tg_grp`` sends group 1. From then on each
``tg_grp`` sends the group decoded ahead of it. The first beat is captured on the ``mask_clk`` edge 7 to 10 core
cycles after the ``core_clk`` edge that first samples ``tg_grp`` at 1 (the spread is the phase of the divider).

.. list-table:: Strobe cases
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``tg_grp`` with ``tg_sof``, group 0 decoded
     - group 0 is sent; the subframe number advances (the first subframe after enable is 0)
   * - ``tg_grp`` without ``tg_sof``, group ``g`` (1 to 767) decoded
     - group ``g`` is sent
   * - ``tg_grp`` with ``tg_sof``, group ``g`` other than 0 pending
     - nothing is sent; ``ERR.sync`` and ``SYNC_ERRORS`` count it; group 0 of the next schedule entry is decoded and
       the controller waits for the next ``tg_sof``
   * - ``tg_grp`` without ``tg_sof``, group 0 pending after group 767
     - nothing is sent; ``ERR.sync`` and ``SYNC_ERRORS`` count it; the controller keeps group 0 and waits for
       ``tg_sof``
   * - ``tg_grp`` before the pending group is decoded
     - that group is not sent; ``ERR.underrun`` and ``UNDERRUNS`` count it; the next strobe sends the group after it
   * - ``tg_grp`` without ``tg_sof`` while the controller waits for ``tg_sof`` (after enable or after a sync error)
     - ignored, no error
   * - ``tg_sof`` without ``tg_grp``
     - ignored

Tags
----

For every group sent, four tags (lanes 0 to 3, in that order) are written to the tag FIFO, 16 entries deep, on
the four ``core_clk`` edges that follow the edge on which ``GROUPS_SENT`` counts the group (its swap). The tag on
``tag_data`` keeps its entry until its handshake or a reset that empties the FIFO. A tag that finds the FIFO
full, or held by its reset handshake (see Resets), is dropped. The port is a valid/ready stream on ``rd_clk``:
``tag_data`` holds while ``tag_valid`` is 1 and ``tag_ready`` is 0.

Every dropped tag sets ``ERR.tag_drop`` on the edge after it. ``TAG_DROPS`` counts groups, not tags: it adds one
for each group that loses one or more of its four tags, on the edge after the group's first dropped tag (the
group's count). That drop marks the group, and the mark holds until the next group's swap or a core reset, so
the group's later drops add nothing. A group that lost tags is therefore counted once in ``TAG_DROPS`` and once
in ``GROUPS_SENT``, and the firmware can compare the two. Tags that a reset removes from the FIFO are not
dropped tags (see Resets).

.. list-table:: Tag word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - time
     - the time counter (core cycles since the end of the last core reset) at the group's swap
   * - 51:40
     - row
     - ``4g + l``
   * - 59:52
     - subframe
     - subframe number since enable, modulo 256
   * - 61:60
     - flags 1:0
     - ``user`` of the subframe's schedule entry
   * - 62
     - flag 2
     - the row was sent as zeros after a link error
   * - 63
     - flag 3
     - first group of a subframe (g = 0)

Registers
---------

AXI4-Lite on ``cfg_clk``, 12-bit byte addresses, 32-bit data. Every access gets ``OKAY`` except one to an
address missing from the map, which gets ``SLVERR`` (a read then returns 0). An address that is not a multiple
of 4 is missing from the map. ``cfg_wstrb`` selects the bytes
that a write changes in RW registers and the bits that it clears in W1C ones; writes to RO registers are
ignored. Bits outside the listed fields of ``CTRL`` and ``IRQ_EN`` read as 0, and writes to them are ignored.
The slave takes one write and one read at a time; a write and a read accepted in the same cycle are
both served, and the read returns the register's value from before the write.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0xCEC0_0000 + ``COLS``
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``enable``
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``running`` (enabled and aligned to ``tg_sof``), bit 1 ``waiting`` (enabled, waiting for ``tg_sof``;
       1 from the enable on, through the decode of group 0), bits 25:16 the group to be sent next, bits 31:28 the
       tag FIFO fill level in entries, saturated at 15. While ``enable`` is 0, ``running`` and ``waiting`` are 0
       and the group field is free.
   * - 0x00C
     - ``ERR``
     - W1C
     - bit 0 ``record``, bit 1 ``link``, bit 2 ``underrun``, bit 3 ``sync``, bit 4 ``tag_drop``; sticky
   * - 0x010
     - ``IRQ_EN``
     - RW
     - bits 4:0, one for each ``ERR`` bit; ``cfg_irq`` is 1 while ``ERR & IRQ_EN`` is not zero
   * - 0x014
     - ``SUBFRAME``
     - RO
     - bits 7:0 the current subframe number, bits 15:8 the current schedule entry; 0 from the enable until the
       first ``tg_sof``. After a sync error it keeps the subframe number and entry of the last group sent until a
       ``tg_sof`` sends group 0.
   * - 0x020
     - ``REC_ERRORS``
     - RO
     - malformed records, 16 bits, saturating
   * - 0x024
     - ``LINK_ERRORS``
     - RO
     - rows sent as zeros, 16 bits, saturating
   * - 0x028
     - ``UNDERRUNS``
     - RO
     - groups not sent for want of decode, 16 bits, saturating
   * - 0x02C
     - ``SYNC_ERRORS``
     - RO
     - strobes that disagreed with the group count, 16 bits, saturating
   * - 0x030
     - ``TAG_DROPS``
     - RO
     - groups that lost one or more tags (see Tags), 16 bits, saturating
   * - 0x034
     - ``GROUPS_SENT``
     - RO
     - groups sent since the last core reset, 32 bits, wrapping
   * - 0x038
     - ``COUNT_CLEAR``
     - WO
     - a write with bit 0 at 1 and ``cfg_wstrb[0]`` at 1 clears the six counters above; reads return 0
   * - 0x040
     - ``TIME_LO``
     - RO
     - bits 31:0 of the time counter; the read also captures bits 39:32 for ``TIME_HI``
   * - 0x044
     - ``TIME_HI``
     - RO
     - bits 39:32 of the time counter as captured by the last read of ``TIME_LO``

Counters and the time counter live in the core domain. A read returns the value of one core cycle between
the read's acceptance and ``cfg_rvalid``; a count is never torn. To read the 40-bit time coherently, read
``TIME_LO`` and then ``TIME_HI``. A write to ``ERR`` or ``COUNT_CLEAR`` acts on the ``core_clk`` edge after the
``cfg_clk`` edge that accepts it, and its order against the events of the core domain is decided there. A
counter that is cleared in the cycle of an event ends at 0 (the clear wins); an ``ERR`` bit that is set and
cleared in the same core cycle stays set (the event wins).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - loader write and lane read on one macro
     - never in one cycle: payload beats are accepted only while the load window is open, the window closes two
       core cycles after ``tg_grp`` is sampled, and a lane or schedule read starts no earlier than three cycles after
       the window closes. The last payload beat before a decode is accepted on the core edge after the one that
       samples ``tg_grp``, none on the edge after that. The window opens again after the last lane read of the
       group.
   * - rewrite of a dictionary entry or recipe in use
     - the write lands between two decodes. Groups decoded before it use the old word, groups decoded after it
       the new one. Rows already decoded or on the bus are unchanged.
   * - rewrite of the current or the prefetched next schedule entry
     - the controller reads an entry once per subframe, during the decode of the subframe's group 1 (or before
       group 0 at enable and after a sync error). A rewrite after that read takes effect the next time the entry
       is read.
   * - enable set
     - the window closes, pending writes drain, entry 0 is read and group 0 decoded, the window reopens, and the
       controller waits for ``tg_sof``. Beats of a record in progress wait (``ms_tready`` at 0) and are then stored.
   * - enable cleared in mid-subframe
     - strobes are ignored from the next core cycle; a group already on the bus finishes its beats and its tags;
       a decode in progress finishes and is discarded; the window opens after the discarded decode's last lane
       read, or at once if no lane read has started. Setting enable again starts at entry 0.
   * - AXI4-Lite read and write to one register in one cycle
     - the read returns the old value, the write then takes effect
   * - counter read while it counts
     - the value of one core cycle, never torn
   * - ``ERR`` clear while the same error occurs
     - the bit stays set
   * - ``COUNT_CLEAR`` between two drops of one group
     - ``TAG_DROPS`` ends at 0 and the group is not counted again, because the clear leaves the group's mark set.
       The clear also removes the group from ``GROUPS_SENT``, so neither count holds it. A clear on the edge of
       the group's count ends at 0 as well (the clear wins). A clear before that edge leaves the group counted
       once. A clear after the swap and before the count leaves the group in ``TAG_DROPS`` but not in
       ``GROUPS_SENT``.
   * - W1C of ``ERR.tag_drop`` between two drops of one group
     - the bit clears and the group's next dropped tag sets it again. A clear on the edge on which a drop sets
       the bit leaves it set (the event wins). ``TAG_DROPS`` counts the group once, whatever the clear.
   * - ``rst_core_n`` during a group's four tag writes
     - the tagger stops on the first edge of the synchronized reset. The tag written on that edge can still
       enter the FIFO and reach ``tag_data`` when the FIFO has room, as part of a group that no counter holds, and
       the group's later tags are neither written nor dropped. ``TAG_DROPS``, ``ERR`` and the group's mark clear,
       and the FIFO is emptied. After the reset ``TAG_DROPS`` counts only groups sent after it. The cut group is
       not counted, also when it lost tags before the reset.
   * - ``rst_rd_n`` during a group's four tag writes
     - the core domain is not reset, so ``TAG_DROPS`` and the group's mark stay. Every tag written from the cycle
       in which the reset holds the FIFO's write side until the reset handshake finishes is dropped. The group
       counts once if one or more of its tags is dropped, whether the hold starts or ends within its writes, and
       not again if it was already counted. Tags written before the hold are emptied with the FIFO and counted
       nowhere, so a group whose four tags were all written before the hold is lost without a count. The cycle
       in which the hold starts depends on the phase of ``rd_clk``.
   * - a group with dropped tags while ``TAG_DROPS`` is 0xFFFF
     - ``TAG_DROPS`` stays at 0xFFFF and ``ERR.tag_drop`` sets. ``COUNT_CLEAR`` sets it to 0, also on the edge of
       a count (the clear wins).
   * - the drop of a group's last tag on the edge of the next group's swap
     - cannot occur: swaps follow strobes, which are at least 48 core cycles apart, and a group's tags take the
       four edges after its swap. The logic would count the drop for its own group (once, if none of the group's
       earlier tags was dropped) and start the next group unmarked, so that group's first drop would count again.

Scan test
---------

While ``test_mode`` is 1 the clock of every SRAM macro is held off, in shift and in capture cycles alike, so the
mask store (dictionary, recipes and schedule) is neither read nor written, whatever the scan chains carry: the
store keeps its contents through scan test. The registers do not. When ``test_mode`` returns to 0 they hold the
last pattern until the resets clear them, so apply all three resets for their minimum lengths (see Resets) and
set up ``CTRL`` and ``IRQ_EN`` again before functional use. In the first ``core_clk`` cycles after ``test_mode``
falls, before the synchronized core reset has cleared the registers, the last pattern can start a write into any
bank, so the store must be reloaded after scan test. A core reset alone keeps the store (see Resets).

While ``test_mode`` is 1 the ``mask_clk``, ``mask_valid``, ``mask_data`` and ``mask_grp`` registers are scan flops
on ``scan_clk`` with no gate to the ports, so the ports follow the shifted bits: ``mask_clk`` can toggle,
``mask_valid`` can be 1 and ``mask_grp`` can pass 767. The pixel die must ignore the mask bus during scan test.

Resets
------

Each reset port is asynchronous. Its assertion and its release both pass through a two-stage synchronizer in
each clock that it resets, so every register of a domain enters and leaves reset on the same edge. While a
domain is in reset its ports accept no transfer: ``ms_tready``, ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` are 0, and ``tag_valid`` is 0 after an ``rd`` reset.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - 32 core cycles
     - The store contents stay; every other core register clears: the controller is disabled internally
       until the reset ends (``CTRL.enable`` is kept in the cfg domain, and a set ``enable`` starts from entry 0
       once the reset ends), the loader discards up to the next ``ms_tlast``, error bits and counters clear, the
       time counter restarts at 0. The bus finishes the ``mask_clk`` high phase in progress, launches one beat
       with ``mask_valid`` at 0 (two when the reset is seen in a launch cycle while a group is on the bus) and
       stops with ``mask_clk`` low. A group is on the bus from its loading for sending until its last beat
       launches, also before its first beat is out. The ``mask_data`` and ``mask_grp`` of these invalid beats are
       free. ``mask_valid`` stays 0 from that launch until
       the first launch after the reset. The tag FIFO is emptied; a tag already on
       ``tag_data`` stays until its handshake completes. Tags of a group in progress that are not yet written
       are lost without a count.
   * - ``rst_cfg_n``
     - 16 cfg cycles
     - ``CTRL`` and ``IRQ_EN`` clear, so the controller is disabled as if ``enable`` had been cleared. Commands
       in flight to the core domain are dropped; no command is created. ``cfg_bvalid`` and ``cfg_rvalid`` drop.
   * - ``rst_rd_n``
     - 16 rd cycles
     - ``tag_valid`` goes to 0 and the tag FIFO is emptied. The tags that it held are lost without setting
       ``ERR.tag_drop`` or counting in ``TAG_DROPS``. Tags written during the reset are dropped.

The lengths cover the synchronizers, the divider's stop and the handshake that empties the tag FIFO from both
sides. Resets may overlap in any order.

After either reset the tag FIFO takes tags again only when its reset handshake has finished, at most 10
``rd_clk`` cycles plus 9 ``core_clk`` cycles after the later reset's pin rises (34 ns at 1.0 GHz, 32.5 ns at
1.2 GHz); two cycles of each clock in that figure allow for synchronizers that resolve a cycle late. A tag
written before then is dropped, as at a full FIFO. The cycle
in which the handshake finishes, and the cycle in which the first tag after it reaches ``tag_valid``, are not
specified and can vary with the phase of the two clocks. No tag written before a reset is delivered after the
FIFO has been emptied, also when one of the FIFO's synchronizers resolves a cycle later than the others.
