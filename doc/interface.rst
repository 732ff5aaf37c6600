Grenadier-SSBI interface
========================

This page specifies what is seen at the ports and registers of ``grenadier``, and of the hardened stage block
``grenadier_stage``, fully enough to verify the block from. The function behind the ports is in :doc:`plan`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``core_clk``
     - in
     - 1
     -
     - north, centre
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
   * - ``ctrl_clk``
     - in
     - 1
     -
     - north
   * - ``ctrl_rst_n``
     - in
     - 1
     - asynchronous
     - north
   * - ``laneN_strobe`` (N = 0..2)
     - in
     - 1
     -
     - west, lane 0 northmost
   * - ``laneN_data``
     - in
     - 4
     - ``laneN_strobe``, both edges
     - west
   * - ``laneN_start``
     - in
     - 1
     - ``laneN_strobe``, both edges
     - west
   * - ``m_axis_tdata``
     - out
     - 16
     - ``core_clk``
     - east
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - east
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - east
   * - ``s_axil_*``
     - both
     - see below
     - ``ctrl_clk``
     - north
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - south

The AXI4-Lite port has ``awaddr[7:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``,
``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[7:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
``rresp[1:0]``, ``rvalid`` and ``rready``, all prefixed ``s_axil_``. It has no protection signals. Every output port
is driven from a flop.

Clocks and resets
-----------------

``core_clk`` runs at 1.125 GHz. ``ctrl_clk`` runs at 562.5 MHz from the same source, with its rising edges on core
rising edges at the pins. The three strobes run at 562.5 MHz from the sender's copy of the same source, at an
unknown and slowly moving phase, and each may stop at any time. In scan shift, ``scan_en`` is 1 and one 100 MHz scan
clock drives all five clock pins.

``core_rst_n`` and ``ctrl_rst_n`` are active low. Each is asserted asynchronously and released through a two-flop
synchronizer on its own clock. ``ctrl_rst_n`` is the AXI4-Lite ARESETn.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - core reset
     - Every block in flight is dropped and nothing of it leaves. TVALID is 0 from the first core edge of the reset
       until the first kept sample of a block accepted after it. Status bits and event counters clear. The
       configuration registers keep their values. Each lane's write side is reset through its own synchronizer on its
       strobe, and its read side stays in reset until the lane's reset is seen released. A lane whose strobe is
       stopped stays in reset until its strobe runs again. The internal core reset lasts at least 8 core cycles
       after the synchronizer releases, with every root clock gate open.
   * - control reset
     - The configuration registers return to their reset values, which clears ``CTRL.ENABLE``, so no new block is
       accepted until software sets it again. Blocks already accepted finish with the configuration in their records.
       Counters and status are unaffected. AWREADY, WREADY, ARREADY, BVALID and RVALID are 0 from the first rising
       ``ctrl_clk`` edge of the reset until the synchronizer has released it. The control reset must be held across
       at least one rising ``ctrl_clk`` edge.

An AXI4-Lite request presented in the first ``ctrl_clk`` cycle after the control synchronizer releases is accepted.
For the link, the core reset ends 16 core cycles after ``core_rst_n`` rises: a block whose marker reaches the pins then
or later is accepted, provided its lanes are out of reset and ``CTRL.ENABLE`` is 1. An earlier marker may be dropped,
and a dropped marker is not counted. Where some lanes' markers of one block are dropped and the others kept, the block
counts in ``MISALIGN_ERRORS``.

Lane link
---------

Each lane carries four data wires and a start wire, double data rate on its strobe at 1.125 Gb/s per wire. One nibble
is sent on each strobe edge, rising and falling. Lane N carries bits 4N+3..4N of a 12-bit two's-complement sample, so
the three lanes together deliver one sample per strobe edge, which is one sample per core cycle.

.. list-table:: Lane timing at the pins
   :header-rows: 1

   * - Parameter
     - Value
   * - strobe period
     - 1.778 ns
   * - data and start valid around each strobe edge
     - 290 ps before and after
   * - input delay from the previous strobe edge
     - 290 ps min, 599 ps max
   * - skew between lanes
     - up to two bit times (two strobe half periods)

``laneN_start`` is 1 with the nibble of sample 0 of a block on that lane and 0 on every other edge. A block is 256
samples. The sender must follow these rules:

- consecutive markers are at least 256 samples apart (288 at 36 GS/s);
- the strobe runs for at least four strobe cycles after the last sample of a block and starts at least four strobe
  cycles before a marker;
- between blocks the sender sends idle samples with start at 0, or stops the strobe.

Block acceptance and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between blocks the aligner discards every sample. When all three lanes show their marker it starts a block. The
outcomes below and the configuration rules count from the cycle of acceptance. A block is accepted 4 to 7 core cycles
after its latest lane's marker reaches the pins, or up to 5 cycles later after a block in which one lane paused, and
so is every block sent after it until the lanes have sent 12 idle samples in one gap. The limits below count from
acceptance and move with it. A register write acts one ``ctrl_clk`` cycle after its last handshake (a counter clear
one control cycle later, see Where requests meet). A block whose sample 255 reaches the pins no more than 8 core
cycles after the time due (255 cycles after that marker while acceptance is not late) is good, and one 10 or more
cycles late is bad. The outcomes are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - marker on all lanes, ``CTRL.ENABLE`` = 1, ring has room
     - block accepted, record written with the configuration registers of that cycle
     - ``BLOCKS_ACCEPTED``
   * - marker on all lanes, ``CTRL.ENABLE`` = 1, ten blocks held
     - block dropped whole (its 256 samples are discarded)
     - ``BLOCKS_DROPPED``
   * - marker on all lanes, ``CTRL.ENABLE`` = 0
     - block discarded
     - none
   * - one lane's marker is seen in its FIFO more than 4 core cycles before the last lane's, so nibbles still queued
       ahead of it do not count (at the pins, lanes up to 4 bit times apart are accepted and 5 or more are not)
     - the markers that waited are discarded when they reach the head of their FIFO, and no block starts
     - ``MISALIGN_ERRORS``
   * - a marker on any lane inside a block (before its sample 256)
     - current block marked bad, the marker's sample is taken as data, no new block starts; the aligner waits for
       the next marker after the current block's 256 samples
     - ``FRAMING_ERRORS``, and ``BLOCKS_BAD`` for the block
   * - sample 255 not taken 263 core cycles after acceptance (a strobe stopped)
     - block marked bad and closed, late samples discarded
     - ``BLOCKS_BAD``
   * - block marked bad for any reason
     - dropped whole by the output, none of its samples leave
     - counted once in ``BLOCKS_BAD``, when the block is marked

A block that is marked bad still occupies its 256 samples of the ring, so the blocks after it are unaffected. A
dropped or discarded block still occupies the aligner for its 256 samples, and a marker inside it counts in
``FRAMING_ERRORS``. If a strobe stops before its first rising edge after a block's marker, that lane's marker waits in
the capture flops until the strobe runs again, and where the other markers wait more than 4 cycles for it the block is
lost as misaligned.

Each lane FIFO holds 16 nibbles, and up to two of them hold the lane skew. A strobe may pause inside a block for at
most 9 bit times while the other lanes run on. A longer pause can overfill the other lanes' FIFOs. That block, and
every block sent after it until the lanes have sent 12 idle samples in one gap, can then be accepted late, lost or
leave with wrong samples, and ``FRAMING_ERRORS`` and ``MISALIGN_ERRORS`` can count falsely.

Output stream
-------------

Each good block leaves as 192 transfers of ``m_axis_tdata[15:0]``, the two's-complement samples 32 to 223 of the
last stage's output, in time order. ``m_axis_tlast`` is 1 on the 192nd transfer and only there. TVALID, TDATA and
TLAST follow the AXI4-Stream rules: once TVALID is 1 it stays 1 with the same data until TREADY is 1. Blocks leave in
the order they were accepted. A TREADY stall of any length loses nothing. Blocks that keep arriving during a long stall
wait in the ring, and once ten are held further blocks are dropped whole and counted.

.. list-table:: Stream timing without back-pressure
   :header-rows: 1

   * - Figure
     - Value
   * - latest lane's marker at the pins to the first transfer
     - 620 to 622 core cycles with the strobe phase, up to 5 more while acceptance is late after a pause (1,179 to
       1,181 with two stages), bound 1,300
   * - spacing between blocks at full rate
     - 256 core cycles
   * - transfers of a block
     - 192 on consecutive cycles while TREADY is 1

Registers
---------

The AXI4-Lite slave has 8-bit byte addresses and 32-bit data. It serves one write and one read at a time. AW and W may
come in either order or together, and B follows when both have been taken. Byte strobes apply to the read-write
registers and to ``COUNTER_CLEAR``, whose bits are in byte 0. Address bits 1 and 0 are ignored. Reserved bits read 0,
and writes to them are ignored. Every response is OKAY. Reads of unmapped addresses return 0, and writes to read-only
or unmapped addresses are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4753_0001
     - constant
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x0C
     - ``COUNTER_CLEAR``
     - WO
     -
     - [5:0] writing 1 clears that counter; reads 0
   * - 0x10
     - ``BLOCKS_ACCEPTED``
     - RO
     - 0
     - [15:0], counter 0
   * - 0x14
     - ``BLOCKS_SENT``
     - RO
     - 0
     - [15:0], counter 1, one per TLAST transfer
   * - 0x18
     - ``BLOCKS_DROPPED``
     - RO
     - 0
     - [15:0], counter 2, ring full
   * - 0x1C
     - ``BLOCKS_BAD``
     - RO
     - 0
     - [15:0], counter 3
   * - 0x20
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - [15:0], counter 4
   * - 0x24
     - ``MISALIGN_ERRORS``
     - RO
     - 0
     - [15:0], counter 5
   * - 0x40
     - ``S1_BAND``
     - RW
     - 0x0000_FF00
     - [7:0] LO, [15:8] HI
   * - 0x44
     - ``S1_SCALE``
     - RW
     - 0
     - [15:0]
   * - 0x48
     - ``S2_BAND``
     - RW
     - 0x0000_FF00
     - [7:0] LO, [15:8] HI
   * - 0x4C
     - ``S2_SCALE``
     - RW
     - 0
     - [15:0]

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [2:0]
     - LANE_READY
     - Bit N is 1 when lane N is out of reset, that is, its strobe has run since the last core reset. A strobe that
       stops later leaves it set.
   * - [3]
     - CHAIN_RUN
     - 0 while back-pressure has filled the output skid FIFO, 1 otherwise, idle included.
   * - [7:4]
     - RING_BLOCKS
     - Blocks held in the replay ring, bad ones included, from acceptance until the last replay reader has read the
       block. Under back-pressure that can come a few transfers before the block's TLAST.
   * - [8]
     - STAGE1_ACTIVE
     - 1 from a block's entry into the stage until 829 chain cycles after the last entry (cycles with the chain
       stopped do not count).
   * - [9]
     - STAGE2_ACTIVE
     - As STAGE1_ACTIVE, for stage 2. It is 0 with one stage.

Every field reads 0 during a core reset, and CHAIN_RUN until 16 core cycles after ``core_rst_n`` rises. The counters
are 16 bits wide and wrap. ``STATUS`` and the counters live on ``core_clk`` and are read over the timed 2:1 path, so a
read returns a value that the counter really held.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a counter clear and an event of that counter in the same core cycle
     - the clear wins, and the event is not counted. The write to ``COUNTER_CLEAR`` is taken in the control cycle
       after its last handshake, as every write, and the clear acts in both core cycles of the next control cycle,
       the one that starts at the ``ctrl_clk`` edge where BVALID rises.
   * - a read of a counter and a clear of it in the same control cycle (the read's AR handshake on the edge of the
       write's last handshake)
     - the read returns the value before the clear
   * - a configuration write and a block acceptance in the same core cycle
     - the record takes the value before the write; the next block takes the new value
   * - writes to ``S1_BAND`` and ``S1_SCALE`` that straddle an acceptance
     - the block takes the new band with the old scale; software that needs both together clears ``CTRL.ENABLE``
       first
   * - a TREADY stall and a block arriving on the link
     - the block is written to the ring and waits; it is dropped only when ten blocks are held
   * - a marker while ten blocks are held
     - the block is dropped whole and counted; a block already being written is never cut
   * - a read held by RREADY low and a write to the same register
     - RDATA keeps the value read when RVALID rose; the write takes effect as usual
   * - AW and W of one write in either order
     - the write takes effect when both have been taken; the order is free

Stage block ports
-----------------

``grenadier_stage`` runs on one gated ``core_clk``. It registers every input at its pin and drives every output from
a flop, and it has no stall logic: the top stops its clock. Times below count cycles of that clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - gated core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - 1 for the 256 samples of a block
   * - ``in_start``
     - in
     - 1
     - 1 with sample 0
   * - ``in_data``
     - in
     - 16
     - signed input sample
   * - ``rep_data``
     - in
     - 12
     - signed replayed link sample
   * - ``cfg_band_lo``, ``cfg_band_hi``
     - in
     - 8 each
     - band of kept bins, sampled with ``in_start``
   * - ``cfg_scale``
     - in
     - 16
     - unsigned scale, sampled with ``in_start``
   * - ``out_valid``
     - out
     - 1
     - 1 for the 256 output samples of a block
   * - ``out_start``
     - out
     - 1
     - 1 with output sample 0
   * - ``out_data``
     - out
     - 16
     - signed output sample
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan

If ``in_start`` is at the pins in cycle c0, input sample n is there in cycle c0 + n, replayed sample n must be there
in cycle c0 + 551 + n, and output sample n appears in cycle c0 + 557 + n. Blocks start at least 256 cycles apart, and
any spacing from 256 up works. Outside a block ``in_data`` is ignored.
