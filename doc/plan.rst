Grenadier-SSBI specification
============================

Grenadier-SSBI removes signal-signal beat interference (SSBI) from the blocks of a 36 GS/s direct-detection DMT
receiver. The receiver deals overlapping 256-sample blocks round-robin to 48 copies of this block. Each copy takes one
block every 256 core cycles at most over a three-lane forwarded-clock link, stores it in a replay buffer and passes it
through a cancellation stage. A stage estimates the beat term as the squared envelope of the filtered
signal and subtracts it from the replayed block. The middle 192 samples of each block leave on a 16-bit AXI4-Stream
port, and the configuration sits behind AXI4-Lite. The block is built in ASAP7 at a 1.125 GHz core clock.

The ports, registers and protocols are specified in :doc:`interface`. The review findings and their fixes are in
:doc:`design_review`.

Function
--------

Direct detection measures the intensity of the field. With a carrier of amplitude A and a signal s(t) in one
sideband, the detected samples are

   x = A\ :sup:`2` + 2A Re{s} + \|s\|\ :sup:`2`

and the last term is the SSBI. A stage keeps the signal sideband of x in the frequency domain, which is a Hilbert filter
and a low-pass in one step, so that the inverse transform gives about A s. Its squared magnitude, scaled by about
1/A\ :sup:`2`, estimates \|s\|\ :sup:`2`, and the stage subtracts that estimate from x. A second stage can repeat the
estimate on the once-cleaned block and subtract it from the original x, which removes the error that the beat term
itself caused in the first estimate.

Block framing
~~~~~~~~~~~~~

The framing follows "Radio self-trigger with FFT-based RFI suppression", section II. Blocks overlap by a quarter, a
trapezoid window fades the first and last eighth of each block in and out before the forward transform, and those
eighths are dropped after the inverse transform. With 256-sample blocks the window ramps over samples 0 to 31 and
224 to 255, and samples 32 to 223 are kept. Consecutive blocks therefore start 192 samples apart in the ADC stream.

Throughput
~~~~~~~~~~

One block per 256 core cycles is 0.75 kept samples per cycle, so 48 copies at 1.125 GHz deliver 40.5 GS/s against
the 36 GS/s that the receiver needs. At 36 GS/s the usual block spacing is 288 cycles.

Arithmetic
----------

The model in ``model/grenadier_model.py`` and the RTL agree bit for bit. In the rules below, ``>>>`` is an arithmetic
(floor) shift, sat14 clamps to [-8192, 8191] and sat16 to [-32768, 32767]. Complex words are 14-bit re and im.

.. list-table:: Word widths
   :header-rows: 1

   * - Point
     - Width
     - Scale
   * - link sample x
     - 12-bit signed
     - ADC code
   * - stage input
     - 16-bit signed
     - x, or the previous stage's output
   * - window output and FFT input
     - 14-bit signed real
     - input, saturated
   * - FFT output
     - 14-bit complex
     - X / 256
   * - IFFT output z
     - 14-bit complex
     - filtered input, saturated
   * - power re\ :sup:`2` + im\ :sup:`2`
     - 28-bit unsigned
     -
   * - estimate
     - 20-bit unsigned
     - power x scale / 2\ :sup:`24`
   * - stage output
     - 16-bit signed
     - saturated

Window
~~~~~~

The coefficient of sample n is c(n) = 2n + 1 for n up to 31, 2(255 - n) + 1 for n from 224, and 64 in between, so
the ramp runs from 1/64 to 63/64. The windowed sample is sat14((x c(n) + 32) >>> 6).

Forward transform
~~~~~~~~~~~~~~~~~

The FFT is a 256-point radix-2\ :sup:`4` single-delay-feedback (SDF) pipeline, decimation in frequency, natural
order in and bit-reversed order out. We describe it on a vector v[p], where p = 0..255 is the stream position, the
number of cycles since the block's start token passed that point. Butterfly stage s (s = 1..8) has span
L = 2\ :sup:`8-s` and pairs p with p + L for every p whose bit L is clear:

   v[p] = (a + b) >>> 1, v[p + L] = (a - b) >>> 1

The halving at every stage keeps each component inside 14 bits, so the forward butterflies never saturate and the
output is X[k] / 256. After stage s the rotation R\ :sub:`s` depends only on the position bits.

.. list-table:: Rotations after each forward butterfly
   :header-rows: 1

   * - After
     - Rotation
     - Condition or exponent
   * - 1
     - -j
     - p[7] and p[6]
   * - 2
     - W16\ :sup:`e`
     - e = (2 p[5] + p[4]) (p[7] + 2 p[6])
   * - 3
     - -j
     - p[5] and p[4]
   * - 4
     - W256\ :sup:`m`, general multiplier
     - m = p[3:0] x bitrev4(p[7:4])
   * - 5
     - -j
     - p[3] and p[2]
   * - 6
     - W16\ :sup:`e`
     - e = (2 p[1] + p[0]) (p[3] + 2 p[2])
   * - 7
     - -j
     - p[1] and p[0]

The table comes from splitting n = 16 n' + n\ :sub:`5` and k = k' + 16 k'': the first four stages form 16-point
transforms over n', the general twiddle W256\ :sup:`n5 k'` joins the two halves, and the last four stages transform
over n\ :sub:`5`. Position p then holds bin k = bitrev8(p).

Rotation by -j maps (re, im) to (im, sat14(-re)). A rotation by W = W256\ :sup:`m` = cos t - j sin t, with
t = 2 pi m / 256, uses C = floor(4096 cos t + 0.5) and S = floor(4096 sin t + 0.5):

   re' = sat14((re C + im S + 2048) >>> 12), im' = sat14((im C - re S + 2048) >>> 12)

W16\ :sup:`e` is W256\ :sup:`16e` with the same rounding. For e = 4 the formula gives exactly the -j rotation.

Bin mask
~~~~~~~~

Position p carries bin bitrev8(p). The mask keeps the bin when ``BAND_LO`` <= bitrev8(p) <= ``BAND_HI`` and replaces
it by zero otherwise, so a band of positive-frequency bins forms the Hilbert filter and the low-pass together. A band
with LO above HI keeps nothing.

Inverse transform
~~~~~~~~~~~~~~~~~

The IFFT is the transposed graph: decimation in time, bit-reversed order in, natural order out. Starting from the
masked vector it applies butterfly 8 (span 1), R\ :sub:`7`\ *, butterfly 7 (span 2), R\ :sub:`6`\ *, and so on down
to R\ :sub:`1`\ * and butterfly 1 (span 128). R\ :sub:`s`\ * uses the same position rule with the conjugate factor:
+j maps (re, im) to (sat14(-im), re), and

   re' = sat14((re C - im S + 2048) >>> 12), im' = sat14((im C + re S + 2048) >>> 12)

The inverse butterflies do not halve. They compute sat14(a + b) and sat14(a - b), so the output is the filtered
block at the scale of the windowed input, z[n] = sum Y[k] W256\ :sup:`-nk`. A narrow band cannot overflow, and a
wide band with a large DC bin saturates in a defined way.

Because the FFT leaves its bins in bit-reversed order and the IFFT takes them in that order, no reorder buffer is
needed.

Square, scale and subtract
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power re\ :sup:`2` + im\ :sup:`2` is multiplied by the block's 16-bit ``SCALE`` and shifted right by 24, so a scale
of 2\ :sup:`24`/A\ :sup:`2` removes \|s\|\ :sup:`2` for a carrier of amplitude A. The stage output is
sat16(rep - estimate), where rep is the replayed link sample. A scale of zero passes the block through unchanged.

Stage count
~~~~~~~~~~~

Stage 1 gets x and gives x1 = x - est(x). A stage 2 would get x1 and give x2 = x - est(x1), with the same replayed x.
The top parameter ``STAGES`` selects one or two stages. The first synthesis (run r01) gave about 58,000 cells with
one stage and about 111,000 with two, against the planned 52,000, so the block is built with one, and its output is
x1.

.. list-table:: Built size, ``STAGES`` = 1 (run r10), and what a second stage adds
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Built
     - A second stage adds
   * - ``grenadier_stage``
     - one instance (``u_stage1``) of 50,563 cells, with two ``fakeregfile_128x64`` and two ``fakeregfile_64x64``
     - a second instance (``u_stage2``), another 50,563 cells and four register files
   * - ``grenadier``, own logic
     - 9,425 cells and two ``fakeram_256x64``
     - about 3,500 cells (run r01): replay reader C, the channel flops to stage 2 and its root clock gate
   * - all levels
     - 59,988 cells and six macros
     - about 54,000 cells and four macros, which makes about 114,000 cells and ten macros

The cell counts are sign-off's, taken from the synthesized netlists with buffers and ties aside. A second stage also
adds 557 cycles and two channel flops to the latency (1,180 cycles in all, see Latency), about 62.7 mW on the
workload (the stage block's own figure, run r06) and a stage chain of 430 or 431 flops to each scan chain. The
floorplan script then places a second block and redraws the outline from the placed stage.

On the model's test signals one stage lowers the beat term by 12.8 dB and two stages by 20.0 dB (family A blocks
of ``tests/cases``, configuration 1, as ``model/make_vectors.py`` prints it).

With the link's 12-bit samples at its input, stage 1's window and inverse butterflies never saturate: the
windowed input fits 14 bits, and the inverse transform returns about the input's own scale. That saturation logic
serves a stage that takes 16-bit input, which is what a second stage would see. The output's saturation is
reachable with one stage, for example by a negative full-scale block with one positive spike under a wide band and
the largest scale.

Data flow
---------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Function
     - Storage
     - Cycles
   * - lane receiver (x3)
     - top
     - DDR capture on the strobe, 8-entry FIFO into the core clock
     - flops
     - 7
   * - aligner
     - top
     - starts a block when all three lanes show the marker, checks framing
     - flops
     - included
   * - replay buffer
     - top
     - continuous packing, one write and three reads in 4 cycles
     - two ``fakeram_256x64``
     - 22
   * - window
     - stage
     - trapezoid ramp
     - none
     - 3
   * - FFT
     - stage
     - radix-2\ :sup:`4` SDF, DIF
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``, 63 words in flops
     - 255 + 17
   * - bin mask
     - stage
     - keeps bins LO..HI
     - none
     - 1
   * - IFFT
     - stage
     - radix-2\ :sup:`4` SDF, DIT
     - ``fakeregfile_64x64``, ``fakeregfile_128x64``, 63 words in flops
     - 255 + 17
   * - square, scale, subtract
     - stage
     - estimate and subtract, saturate
     - none
     - 7
   * - output
     - top
     - drop, skid FIFO, AXI4-Stream
     - flops
     - 3

SDF butterflies and their memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A butterfly with delay D keeps a ring of D words. During the first D positions of each 2D it writes the input into the
ring and sends out the ring's output, and during the second D it sends out the sum and writes the difference back. The
write address runs freely from reset and the read address is always one ahead, so a read and a write never meet on
one address. The 128- and 64-word rings of each transform are two-port register files with {im, re} in 28 of their 64
bits. The 63 words of the six shorter rings are flops.

The read, the subtract, the select and the write-back of an SRAM ring form one cycle at SS. The budget is derived
below. Each butterfly takes its mode from its own position counter, restarted by the block's start token at its
input, and each rotation has a counter restarted by the token delayed to its own input. The rings are never
restarted, so a block needs no flush and any spacing of 256 cycles or more works. The general twiddle multiplier is a
14 x 14 complex multiplier in three pipeline stages with a 226-entry ROM.

Configuration per block
~~~~~~~~~~~~~~~~~~~~~~~

When the aligner accepts a block it writes a record with a snapshot of both stages' band and scale registers and a
clear bad mark. There are 16 records, indexed by the accepted-block number. The top drives each stage's configuration
pins from the record of the block that it starts there, and the stage samples them with ``in_start`` and carries them
with the start token in hops shorter than 256 cycles to its mask and its subtractor. A register write or a control
reset therefore never splits a block.

Replay buffer
~~~~~~~~~~~~~

The replay buffer is one ring of 2,560 samples, exactly ten blocks, in 512 words of five 12-bit samples. Samples of
accepted blocks are packed without regard to block boundaries, so block k starts at sample 256 k mod 2,560 and may
start inside a word. A free-running 4-cycle schedule gives the writer and the three readers one access each:

- reader A plays each block to stage 1's input, 22 cycles after acceptance at the earliest;
- reader B plays it to stage 1's subtractor, 551 chain cycles after reader A;
- with two stages, reader C plays it to stage 2's subtractor through two channel flops, 1,108 chain cycles after
  reader A. With one stage reader C is not built and its slot stays idle.

Each stream needs 51.2 words per block and gets 64 slots, so each reader keeps a two-word buffer and the writer keeps
up at one sample per cycle. At full rate a block stays in the ring for about 1,390 cycles, so about 5.4 blocks are
held. A block is accepted only while no more than ten would then be held, which leaves more than 1,000 cycles of
back-pressure slack before an incoming block is dropped whole.

Back-pressure
~~~~~~~~~~~~~

The link cannot be stalled, so back-pressure stops the chain behind the replay writer as a whole. One enable,
``chain_run``, is registered in the always-on group from the level of the output skid FIFO. It closes the root gate
of each stage block and disables the replay readers and the output unit's input side, so the chain freezes between
two cycles and no sample is lost. The replay writer and the lane read sides keep running.

Errors
~~~~~~

A block is marked bad when its sample 255 has not been taken 263 cycles after acceptance (8 cycles of margin for
synchronizer slip) or when a marker arrives inside it. The output unit drops a marked block whole. The rules and the
counters are in :doc:`interface`.

Latency
-------

.. list-table:: Latency from the marker at the pins to the first kept sample
   :header-rows: 1

   * - Part
     - Cycles
   * - lane capture, FIFO, synchronizers and aligner (latest lane's marker to acceptance)
     - 7
   * - replay (acceptance to stage 1)
     - 22
   * - stage 1
     - 557
   * - dropped samples 0 to 31
     - 32
   * - output unit (stage 1's sample 32 to TVALID)
     - 3
   * - total
     - 621

The rows are the cycles between those events in the bench's workload run on the RTL, 621 in all. With the strobe
phase and lane skew the first row and the total move (the interface gives the total from the latest lane's marker,
620 to 622). The specification's bound is 1,300 cycles. A second stage would add 557 cycles and two channel flops,
1,179 to 1,181 in all, which still fits.

Reader A starts 22 cycles after acceptance rather than 16. A sample that is 8 cycles late (the due margin) still
reaches the ring and then reader A's buffer within 12 more cycles: four more samples fill its word, and the word
waits for the write slot, A's slot and the read.

Inside a stage the 557 cycles are the input register (1), window (3), FFT (272), mask (1), IFFT (272),
square-scale-subtract (7) and output register (1). The window takes three cycles so that its multiply is a
pipelined carry-save tree, and the mask compares in one. The replayed sample n is due at the stage's pins 551 cycles after
the block's ``in_start``.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Drives
   * - ``core_clk``
     - 1.125 GHz
     - everything but the lane write sides and the configuration registers
   * - ``ctrl_clk``
     - 562.5 MHz
     - AXI4-Lite slave and configuration registers, 2:1 and in phase with ``core_clk``
   * - ``lane0_strobe`` .. ``lane2_strobe``
     - 562.5 MHz
     - lane capture flops and FIFO write sides, of unknown phase
   * - ``scan_clk``
     - 100 MHz
     - every flop in scan shift, on all five clock pins

The core clock has a root gate for the front (lane read sides, aligner, replay, records), one for each stage block
and one for the back (output unit). The always-on group holds the gate controls, ``chain_run``, the lane
write-pointer synchronizers, the reset synchronizers and the status and counters. A gate is open while its unit has
work, and the stage gates also follow ``chain_run``. In idle (no blocks, strobes stopped) every root gate is closed
(three with one stage), and only the always-on group, the clock trunk, the control domain and leakage remain. Every
gate is forced open while the core reset is asserted.

The control clock and the core clock come from one source, so control-to-core paths are ordinary timed paths. The
strobes are asynchronous, and each lane crosses into the core clock through its FIFO with Gray pointers and two-flop
synchronizers.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Plan
   * - core insertion
     - 350 ps
     - top trunk and root gate 80 ps, block tree 200 ps, top leaf trees padded to the block's latency
   * - core skew
     - 80 ps
     - across every core register of both levels
   * - strobe insertion
     - 150 ps
     - over every register of the strobe's tree: one buffer level to a cluster of ten capture flops beside the
       lane's pins, and a short tree to the FIFO's write side
   * - strobe-to-data spread
     - 25 ps
     - capture flops placed as a cluster, data pins within the strobe's group

The top's trees are built by the tree builder and then reshaped. Registers that the builder leaves on its trunk nets
move to a leaf, and each leaf buffer moves to its registers. An upper buffer that the builder legalized far off the
way from its driver to its loads moves to the centre of its loads, and the builder's clock wire repeaters are made
again on the final positions. The leaves beside the root gates hang straight on their gate behind pads of their own
(the builder's trunk reaches them out west and back, 30 to 40 ps late), and any clock buffer whose loads see more
than 72 ps of slew at SS takes the next size up. Each root branch is then padded at its gate to the stage block's latency. The
placement estimate puts clock wires on M5, and the long trunk to the output unit routes higher, so after routing the
ECO measures each branch again on extracted wires and pads the early ones at their gates.

SRAM feedback loop
~~~~~~~~~~~~~~~~~~

.. list-table:: One cycle at SS, 0.63 V, 100 C
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 889
   * - setup uncertainty
     - -30
   * - SRAM access, 218 ps with the 10% derate of a typical-only view
     - -240
   * - SRAM write setup, 50 ps derated
     - -55
   * - left for subtract, select and wires, derated
     - 564
   * - the same before the 5% derate
     - 537

The subtractor is a parallel-prefix adder, and hold delay for the SRAM's write data goes on the flop side of the
select so that it stays out of the loop.

Floorplan
---------

Data flows from west to east. The die is a 2:1 rectangle, sized at the first synthesis so that the standard cells of
all levels and the six macros (see Stage count) fill 54% of the core.

- The west strip holds the lane receivers against their pins, the aligner and the replay controller, and both replay
  SRAMs stacked and mirrored so that their pins face east.
- The middle holds the stage block, with channels of at least 8 um to the north and the south. The block is a
  rectangle, long in x, so that its data flows west to east and it fits the 2:1 die.
- The north channel holds the control logic under the AXI4-Lite pins and the core clock root with its gate cluster
  at the die centre.
- The east strip holds the output unit and the stream pins. The pins sit level with the stage block's output pins,
  so that the output unit packs into the north-east corner between them, close to its root gate, and its clock
  leaves stay short. Spread down the 4 um strip, the unit once had leaf wires of 240 um and 150 ps of clock spread.

Inside ``grenadier_stage`` the FFT's two SRAMs stand at the west edge with their pins facing east, the IFFT's two at
the east edge with their pins facing west, and each butterfly sits against its SRAM's pin edge. The mask is in the
middle, and the square-scale-subtract unit is at the east edge beside the output pins. Signals inside the block use
M1 to M6, and its power pins are M6 straps. The top reaches them with M7 straps over the blocks and M8 and M9 across
the die, and no signal uses M8 or M9.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Size (um)
     - Built
     - Area built (um\ :sup:`2`)
     - With two stages
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 2
     - 1,404
     - 2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
     - 562
     - 4
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 2
     - 468
     - 4

The outline and the cell counts come from the first synthesis and are recorded in ``runs/``.

Power and drop
--------------

The static drop limit of 2% per rail is shared: 0.5% inside a stage block and 1.5% at the top. The SRAMs are counted
at 1.5 mW per two-port and 2 mW per single-port macro. The top's M8 and M9 straps are sized from an early drop run at
the estimated full-load power of about 40 mW.

The stage block alone draws 62.7 mW on the workload, more than the plan's estimate for the whole design, so its grid
is denser than the first one drawn: M1 and M2 rails, M5 and M6 straps at a 2.7 um pitch, and M5 straps every 1.08 um
over each register file, whose 19 thin M4 supply rails would otherwise meet a strap only once or twice. It drops
0.33% (run r06), against 1.18% with straps at 5.4 um.

Test
----

Full scan uses 16 chains balanced within 5%. Each stage block has 16 chains on its own scan ports, and the top
stitches its own flops into 16 segments and chains segment N and stage 1 chain N to ``scan_out[N]``.
A chain that changes clock tree passes a lockup latch. The reset synchronizers are the only flops outside the chains.

The lockup latch is clocked from the launching side, so it is placed beside the launching flop. Each top segment
ends on the clock branch with the most flops near the stage's ``scan_in`` pins (the front branch), so that the latch
into the block hangs on a leaf beside those pins, and no lane or far branch is carried into a block. Lane flops open
their segments, since they include falling-edge capture flops.

In shift mode every clock pin runs on the scan clock, so each lane's Gray write pointer and reset status reach their
core synchronizers as same-clock paths, with the strobe trees about 200 ps ahead of the core tree. These D inputs are
not selected while ``scan_en`` is 1, but sign-off times them, and the functional repair cannot see them, since they
are asynchronous in func. The flow gives each one delay cells beside its synchronizer after the clock tree, until
its shift hold slack reaches 15 ps at both corners. In func the same paths keep their one-period bound with more
than 500 ps to spare.

Two-stage derivative
--------------------

The derivative is the same RTL with ``STAGES`` = 2: x1 = x - est(x) in stage 1 and x2 = x - est(x1) in stage 2,
with the replay buffer playing each block three times. Its top, ``grenadier_two_stage``, is the top module
synthesized with the define ``GRENADIER_STAGES=2`` (``flow/two_stage/config.mk``); release 1.0's files keep
``STAGES`` at 1. The ports, clocks, modes, port budgets and pin edges are release 1.0's.

Stage block
~~~~~~~~~~~

Two of release 1.0's stage blocks (161.9 x 84.5 um) do not fit the 2:1 die side by side (about 370 um of width) and
stacked they leave it about half empty. The stage netlist is therefore hardened a second time as
``grenadier_stage_square``, 108.81 x 117.99 um at about 66% (``flow/stage_square/settings.tcl``). Its floorplan
follows 1.0's: the FFT's register files at the west edge and the IFFT's at the east edge with their pins facing
the logic, and the pin edges of 1.0. Its clock tree reaches its registers 192.3 ps after its pin on average at SS
(its slow view's mean), it drops 0.33%, and it signs off on its own (``signoff/grenadier_stage_square.toml``).

Arrangement
~~~~~~~~~~~

.. list-table:: Floorplan of the two-stage top (the placement of runs r20 to r22)
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 271.62 x 136.89 um (37,182 um\ :sup:`2`, aspect 1.98)
   * - core
     - 269.46 x 134.73 um, 53.9% full at the floorplan over all levels
   * - replay SRAMs
     - two ``fakeram_256x64``, stacked in the west strip at x = 9.07 um, mirrored so their pins face east
   * - ``u_stage1``
     - R0 at (37.91, 9.45) um
   * - ``g_stage2.u_stage2``
     - R0 at (156.71, 9.45) um
   * - channels
     - 9.99 um between the blocks, 8.37 um north and south of them
   * - core clock pin
     - north edge at x = 151.72 um, midway between the two blocks' clock pins

The west strip holds the lane receivers, the aligner, the replay writer and readers and stage 1's block records.
Replay reader C's data reaches stage 2's ``rep_data`` through the south channel under stage 1. Stage 1's outputs
cross the 10 um channel into stage 2. The output unit and the stream pins are at the east.

The RTL puts two channel flops on each path into stage 2, from stage 1 and from reader C, and reader C starts a
fixed 557 cycles after reader B. Flops are only ever added to both paths together (finding D3 of the design
review): the bench compares every kept sample of stage 2's output bit for bit, and the planted case
``tests/faults/channel_flop_one_path.patch``, one more flop on the path from stage 1 alone, fails it.

Latency
~~~~~~~

The second stage adds its 557 cycles and the two channel flops to release 1.0's latency: 1,179 to 1,181 core cycles
with the strobe phase from the latest lane's marker at the pins to the first transfer (the workload run measures
1,180), against the bound of 1,300. A block is taken every 256 cycles, as with one stage.

Clock trunk
~~~~~~~~~~~

The core clock enters midway between the blocks' clock pins, and each block's root gate stands over its pin, so
that both blocks see the clock within about 1 ps of each other (116.8 ps at SS, run r20). The front and back gates
and ``chain_run`` stand under the clock pin. The top's registers are padded towards the blocks' registers, about
309 ps at SS: 116.8 ps at the pin and 192.3 ps inside the block.

The front branch is the hard part. Its registers lie in the west strip, about 120 um from its gate, and in the north
channel beside the gate. Each buffer level costs 25 to 35 ps at SS, and the port to a gate's output takes 84 ps, so
the west strip's registers come out at about 340 to 390 ps, past the stage target, while those beside the gate
come out near 270 ps (runs r20 and r22). The flow keeps the builder's trees, moves late leaves beside the gates onto
the gate behind pads of their own, and pads every leaf that arrives more than a pad ahead of the target. Regional
taps with repeater chains, placed before the builder ran, were tried (run r22) and came out later. On routed wires
(run r24) the blocks' registers arrived at 294 to 344 ps at SS and the top's at 206 to 415 ps.

The builder roots the front tree in the channel between the blocks. Its path to the west strip ran down that
channel, back up, and across the first block: about 400 um of wire and six buffer levels after the gate (r30). Since
run r32 the flow keeps the builder's leaves but re-feeds those west, north and south of the first block
(``flow/top/west_trunk.tcl``). Each of these regions gets a chain of BUFx16f repeaters from the front gate, one every
70 um, then a tap and a BUFx12 sub-tap for each dozen leaves. Two more steps belong to the same change. The always-on
loads of the trunk go behind one buffer before the padding target is read: the port net carried them, and the
target had been read 29 ps late. The top's own registers below the stage gates (the channel registers) are padded
like the other early leaves, and the builder's clock wire repeaters are made again once the leaves have moved. On
routed wires (run r34) the blocks' registers arrive at 295 to 344 ps at SS and the top's at 276 to 351 ps. Skew is
74.9 ps, within 80 ps, and insertion 350.7 ps against 350 ps, which stays open; ``signoff/pending`` and the README
give the figures.

In shift every clock pin carries the scan clock, and the lane registers would launch into the core registers a
whole core tree ahead. With one stage the flow gives those core inputs delay cells; with the derivative's later tree
the cells needed came to about 180 ps an input and broke the same paths in func (run r21). The derivative instead
pads the lane write sides of the strobe trees, every strobe register but the ten capture flops of each lane, to the
core target less 30 ps. The capture flops keep their one buffer from the strobe pin, which the strobe insertion and
spread figures measure, and the flow's hold repair delays their data into the write side. Sign-off holds the
registers on port paths within 5% of the period of their clock's mean arrival, and the capture flops sit about
230 ps ahead of the strobe's mean by this design. They are clocked apart for the lane inputs' pin timing (their data
is timed against the strobe pin), so the derivative's sign-off configuration lists them under ``[[timing.offset]]``
with that reason, and its clock-port check then holds the strobe domains' other port registers to the window (run
r26; in r24, without the entry, the check failed).

Port registers of the core
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the core registers on port paths within 44.4 ps of the mean core arrival at every corner, each
measured midway between its early and late arrival. Two sets missed in r24. The first registers of the top's scan
chains lie in the west strip, 30 to 56 ps after the mean; in func they are on a port path only through their SI
inputs, which ``scan_en`` deselects. The derivative's sign-off therefore holds the scan inputs at 0 in func
(``SCAN_IN_IDLE`` in ``constraints/grenadier.sdc``, set in its configuration and figure scripts), and
``scripts/scan_in_cone`` checks on the final netlist that each scan input reaches SI inputs alone, with a planted
fault that moves a D input onto a scan input. The flow itself keeps timing them in func: its repair with ``scan_en``
free is what gives the chain heads their shift-mode hold, since the flow's timer drops the clock through a root gate
whose test enable is held at 1, and so cannot see shift mode behind the gates. The second set is the output unit
beside the back gate, 43 to 62 ps early at SS in r24. The routed ECO now measures each port register as sign-off
does, midway between early and late arrival (r24's ECO took the late arrival alone, about 17 ps later), after the
clock drivers' resizing, and pads the clock pin of each register more than 20 ps early at SS.

Last hold round
~~~~~~~~~~~~~~~

Each ECO round routes again hundreds of nets, and the router moves neighbouring wires, clock wires among them; r24's
sign-off found hold 4 ps short on scan links that its ECO had left with 5 ps or more. The derivative adds a third
round, ``eco_hold``, on the wires that the func and shift rounds leave. It only adds delay cells: on each scan link
under 12 ps of hold, on each chain head under 24 ps from its scan input, then ``repair_timing -hold`` at 8 ps, all
with ``scan_en`` free so that the registers behind the root gates are timed.

The same round gives each register D input that a data input port reaches (the stream's ``m_axis_tready`` and the
AXI4-Lite inputs; not the clocks, resets, lanes or scan inputs) 50 ps of hold at the top, where its setup keeps at
least 150 ps. The top's port budgets count from the mean arrival of its own registers; flat, over both levels, the
mean comes about 39 ps earlier at FF, because the stage blocks' registers arrive ahead of the top's. Run r26's flat
timing found hold 23.6 ps short at FF from ``m_axis_tready`` into the output unit, where the top's sign-off had
+15.7 ps; the delay cells meet both counts.

Grid and drop
~~~~~~~~~~~~~

The top's grid is 1.0's: rails on M1 and M2, straps on M5 and M6 at 5.4 um, M7 strap pairs of 0.608 um, M8 at
5.4 um and M9 at 21.6 um, both 1.6 um wide. The M7 pitch is chosen so that one VSS and VDD pair meets the centre
line of each block: the centres stand 118.8 um apart, eleven pitches of 10.8 um, so the pitch stays 10.8 um and the
offset is 4.477 um from the core's edge (``flow/top/pdn.tcl`` places them by query). Run r24 dropped 0.96% at the
top on 142.8 mW of workload power (r26: 0.96% on 142.9 mW), inside the top's 1.5%, and each block drops 0.33% inside its own 0.5%.

Scan
~~~~

There are 16 chains. Chain N runs through top segment N, then stage 1's chain N, then stage 2's chain N, to
``scan_out[N]``, with a lockup latch wherever it changes clock tree. The longest chain holds 1,037 flops, and the
chains are balanced within 5%.
