.. ============================================================================
.. specification.rst                   Genipap-AQM block specification
.. ============================================================================

========================================
Genipap-AQM complexity and AQ map engine
========================================

1. Design
=========

Genipap-AQM scores the spatial and temporal complexity of every 32x32 block
of a video frame and turns the scores into a map of quantization parameter
(QP) offsets for the rate control of an encoder core. It is one hard macro
in ASAP7, named ``genipap_aqm``, closed at the SS corner (0.63 V, 100 C,
5% OCV) with hold met at SS and FF in two speed grades: 1.0 GHz (release
1.4) and 1.2 GHz (release 2.0, section 11). The transcoding chip holds
four copies, one per encoder core.

Pixels enter on the west edge as an 80-bit AXI4-Stream. For each 8x8
sub-block the intra unit predicts the source in four modes from source
neighbours and measures each residual by its Hadamard SATD. The edge and
motion unit measures gradient energy and the temporal SAD against the
co-located previous-frame pixels. The block unit combines these into one
cost per 32x32 block, converts it to a fixed-point base-2 logarithm, sends
it on the east edge as a 64-bit record and writes it to the map. After the
last block of a frame the normalization unit reads the map back, subtracts
the frame mean, scales, rounds and clips, and streams four signed QP
offsets per 32-bit beat on the east edge. Software programs the engine
through an AXI4-Lite slave on the south edge.

The block-level results are defined bit-exactly by the equations of
section 5. The reference model in ``model/`` implements them directly and
is the arbiter of every test.

2. Sizing and throughput
========================

The pixel lane count ``LANES`` is 4. The datapath accepts one input beat of
four pixels in every cycle, so one 8x8 sub-block completes every 16 cycles
and one 32x32 block every 256 cycles. At 1.0 GHz this is 4 Gpixel/s. A
3840x2160 frame at 60 frames per second is 0.50 Gpixel/s, so the engine
serves six such channels with 33% margin (3.0 Gpixel/s). At 1.2 GHz it
takes 4.8 Gpixel/s, eight such channels with 20% margin (4.78 Gpixel/s).
A value of 2 for ``LANES`` would halve the rate and is not built.

The block was planned at about 50,000 placed cells. ``LANES = 4`` is the
largest value offered, no logic is added to reach a size, and the block
measured 38,138 synthesized and 43,356 placed cells at release 1.0 (run
008), which is the corrected size. With the clock gates and the threshold
recovery of release 1.1 it measures 37,435 synthesized and 41,203 placed
cells (run 012).

The following table lists the block's sizes.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Frame width in blocks       1 to 120
Frame height in blocks      1 to 68
Blocks per frame            at most 8,160
Beats per block             256
Sustained input rate        1 beat per cycle, 4.0 Gpixel/s at 1.0 GHz,
                            4.8 Gpixel/s at 1.2 GHz
Record latency              at most 17 cycles (section 6.3)
Line buffer                 4 x 256 words of 64 bits, 960 words used
Map                         2 x 2,048 words of 39 bits, 4,080 words used
==========================  ==============================================

3. Data order
=============

Each input beat carries four source pixels and the four co-located
previous-frame pixels. Pixels are unsigned 10-bit values.

==============  ===============================================
Bits            Content
==============  ===============================================
9:0             source pixel 0 (leftmost)
19:10           source pixel 1
29:20           source pixel 2
39:30           source pixel 3
49:40           previous-frame pixel 0
59:50           previous-frame pixel 1
69:60           previous-frame pixel 2
79:70           previous-frame pixel 3
==============  ===============================================

A frame is sent as blocks of 32x32 pixels in raster order across the frame.
Inside a block the sixteen 8x8 sub-blocks are sent in raster order (index
``k`` = 0 to 15, column ``k mod 4``, row ``k div 4``). Inside a sub-block
the eight rows are sent top to bottom, each as two beats, the left four
pixels first. A block is 256 beats. The beat index ``n`` inside a block
gives the sub-block ``k = n div 16``, the row ``r = (n mod 16) div 2`` and
the half ``h = n mod 2``. The pixel at lane ``i`` of beat ``n`` of block
``(bx, by)`` is the frame pixel at

* ``x = 32 bx + 8 (k mod 4) + 4 h + i``
* ``y = 32 by + 8 (k div 4) + r``

``tlast`` is asserted on beat 255 of every block and ``tuser`` on beat 0
of block 0 of every frame. A frame larger than the picture is padded by the
source, so the engine sees whole blocks only.

Because each sub-block row arrives before the rows below it and each
sub-block after its left and upper neighbours, all neighbours of a
sub-block are known before its first beat.

4. Architecture
===============

4.1 Units
---------

The following table lists the units and their instance names.

======================  ======================  ================================================
Unit                    Instance                Function
======================  ======================  ================================================
Pixel input             ``u_pixel_input``       AXI4-Stream slave with a one-entry skid register,
                                                position counters, protocol checks, admission
Line buffer             ``u_line_buffer``       four ``aqm_sram_256x64`` banks, bottom source
                                                row of the block row above
Neighbour store         ``u_neighbors``         top row, left column and corner of each
                                                sub-block, availability flags
Intra unit              ``u_intra``             DC, horizontal, vertical and plane SATD,
                                                minimum per sub-block, sum per block
Edge and motion unit    ``u_edge_motion``       gradient energy and temporal SAD per block
Block unit              ``u_block``             block cost, log2, record FIFO, frame sum
Map                     ``u_map``               two ``aqm_sram_2048x39`` banks, write queue,
                                                read and write arbitration
Normalization unit      ``u_normalize``         mean, scale, round, clip, offset stream
Registers               ``u_registers``         AXI4-Lite slave, register file, status,
                                                interrupt, shadow copy
Clock divider           ``u_clock_divider``     ``clk_axil`` from ``clk`` by a clock gate
Reset synchronizers     ``u_reset_sync_core``,  one for each reset
                        ``u_reset_sync_axil``
======================  ======================  ================================================

Every SRAM, clock gate and synchronizer stands behind a wrapper module
(``aqm_sram_256x64``, ``aqm_sram_2048x39``, ``aqm_clock_gate``,
``aqm_synchronizer``). The clock gate wrapper holds the kit's
integrated clock gate, whose test enable is driven by ``scan_en``.

4.2 Shared Hadamard transform
-----------------------------

The 8x8 source sub-block is transformed once. The DC, horizontal and
vertical predictions are constant on 4x4 quadrants, along rows or along
columns, so their transforms have at most eight non-zero coefficients. The
SATD of each of these modes is therefore formed exactly from the source
transform ``S``, the sum of its absolute values and the few prediction
coefficients ``P``:

``sum |S - P| = sum |S| - sum over K of |S_uv| + sum over K of |S_uv - P_uv|``

where ``K`` is the set of coefficients at which ``P`` is non-zero. Only the
plane prediction has its own residual and transform path. Section 5.3 gives
the coefficient sets.

4.3 Pipeline
------------

Every pipeline register is named with its stage, ``pNN_``, counted from the
input register ``p01``. Each stage carries its own valid bit and no stage
stalls. All backpressure is applied at the input (section 6). The
following table gives the stages that follow the last beat of a block.

=========  ==========================================================
Stage      Work
=========  ==========================================================
p01        beat accepted into the input register
p02        neighbours of the sub-block sampled, source aligned
p03        plane slopes ``b``, ``c`` and ``a + 16``, mode parameters held
p04        plane sum ``a + 16 + b (x - 3) + c (y - 3)``, shifted
p05        clip and plane residual
p06, p07   8-point row Hadamard of the source and the plane residual
p08        column accumulation of the last row
p09        absolute values, partial sums, sparse coefficients ``S - P``
p10        (sum + 2) >> 2 for the four modes
p11        minimum over the evaluated modes
p12        addition to the block's intra sum
p13        minimum with the temporal SAD, weighted edge energy formed
p14        addition of the weighted edge energy
p15, p16   leading-one detection and mantissa of the log2
p17        record register and map write data
p18        frame sum, from the log held at ``p17``, after the record
=========  ==========================================================

The record of a block is valid at the output in the cycle after its last
beat has passed 17 register stages, so the latency from the handshake of
the last beat to ``m_axis_rec_tvalid`` is 17 cycles when the record FIFO
is empty. Stages may be moved between the rows of this table from
measured timing, but the record register stays at ``p17`` or earlier.

5. Function
===========

5.1 Neighbours and availability
-------------------------------

For a sub-block with top-left pixel ``(x0, y0)`` the neighbours are source
pixels of the current frame:

* top row ``T[j] = src(x0 + j, y0 - 1)``, ``j`` = 0 to 7
* left column ``L[j] = src(x0 - 1, y0 + j)``, ``j`` = 0 to 7
* corner ``C = src(x0 - 1, y0 - 1)``

The top row is available when ``y0 > 0`` and the left column when
``x0 > 0``. The corner is available when both are. No pixel to the right
of ``x0 + 7`` or below ``y0 + 7`` is used. A neighbour outside the frame is
never read.

5.2 Prediction modes
--------------------

The modes follow the 8x8 chroma intra prediction of ITU-T H.264 (section
8.3.4), applied to source pixels. ``pred[y][x]`` is the prediction of the
pixel at column ``x`` and row ``y`` of the sub-block, ``x, y`` = 0 to 7.

**DC (mode 0)** is constant on each 4x4 quadrant ``(qx, qy)``, ``qx, qy``
in {0, 1}. With ``sT = T[4qx] + T[4qx+1] + T[4qx+2] + T[4qx+3]`` and
``sL = L[4qy] + L[4qy+1] + L[4qy+2] + L[4qy+3]``:

* quadrants (0, 0) and (1, 1): ``(sT + sL + 4) >> 3`` when top and left are
  available, else ``(sL + 2) >> 2`` when left is, else ``(sT + 2) >> 2``
  when top is, else 512
* quadrant (1, 0), top right: ``(sT + 2) >> 2`` when top is available, else
  ``(sL + 2) >> 2`` when left is, else 512
* quadrant (0, 1), bottom left: ``(sL + 2) >> 2`` when left is available,
  else ``(sT + 2) >> 2`` when top is, else 512

DC is always evaluated.

**Horizontal (mode 1)**: ``pred[y][x] = L[y]``. Evaluated only when the
left column is available.

**Vertical (mode 2)**: ``pred[y][x] = T[x]``. Evaluated only when the top
row is available.

**Plane (mode 3)**, evaluated only when the top row and the left column
are available. With ``T[-1] = L[-1] = C``:

* ``H = sum over i = 0..3 of (i + 1) (T[4 + i] - T[2 - i])``
* ``V = sum over i = 0..3 of (i + 1) (L[4 + i] - L[2 - i])``
* ``a = 16 (L[7] + T[7])``
* ``b = (34 H + 32) >> 6``, ``c = (34 V + 32) >> 6`` (arithmetic shift)
* ``pred[y][x] = clip(0, 1023, (a + b (x - 3) + c (y - 3) + 16) >> 5)``

5.3 SATD
--------

The residual of a mode is ``R[y][x] = src[y][x] - pred[y][x]``. Its
transform is ``W = H8 R H8^T`` with the unnormalized 8x8 Hadamard matrix
``H8[i][j] = (-1)^popcount(i AND j)``, so ``W[v][u] = sum over y, x of
H8[v][y] H8[u][x] R[y][x]``. The cost of the mode is

``SATD = (sum over u, v of |W[v][u]| + 2) >> 2``

The cost of the sub-block is the least SATD over the evaluated modes. Only
the value is used, so ties need no rule. The intra cost of a block is the
sum of its sixteen sub-block costs. Widths: ``|W| <= 65,472``, the sum of
64 absolute values fits 19 bits, a SATD 17 bits and a block's intra cost
21 bits.

For the shared transform of section 4.2, the prediction coefficients are
non-zero only in these sets:

* DC: ``(v, u)`` in {0, 4} x {0, 4}. With quadrant values ``d00``
  (top left), ``d10`` (top right), ``d01`` (bottom left), ``d11``:
  ``P[0][0] = 16 (d00 + d10 + d01 + d11)``,
  ``P[0][4] = 16 (d00 - d10 + d01 - d11)``,
  ``P[4][0] = 16 (d00 + d10 - d01 - d11)``,
  ``P[4][4] = 16 (d00 - d10 - d01 + d11)``
* horizontal: column ``u = 0``, ``P[v][0] = 8 (H8 L)[v]``
* vertical: row ``v = 0``, ``P[0][u] = 8 (H8 T)[u]``

5.4 Edge energy and temporal SAD
--------------------------------

Edge energy is summed inside each sub-block, over the pixel pairs whose
both pixels lie in it, in four directions:

* horizontal ``|s[y][x+1] - s[y][x]|``, ``x`` = 0 to 6, ``y`` = 0 to 7
* vertical ``|s[y+1][x] - s[y][x]|``, ``x`` = 0 to 7, ``y`` = 0 to 6
* diagonal ``|s[y+1][x+1] - s[y][x]|``, ``x, y`` = 0 to 6
* anti-diagonal ``|s[y+1][x] - s[y][x+1]|``, ``x, y`` = 0 to 6

The edge energy ``E`` of a block is the sum over its sixteen sub-blocks
(at most 3,437,280, 22 bits). The temporal SAD of a block is the sum of
``|src - prev|`` over its 1,024 pixels (at most 1,047,552, 20 bits).

5.5 Block cost and log2
-----------------------

With the edge weight ``w`` (Q0.8, register EDGE_WEIGHT) in force for the
block:

* ``m = min(intra, sad)``, and the record's temporal flag is 1 when
  ``sad < intra``
* ``cost = m + ((E * w) >> 8)``, at most 5,518,957 (23 bits)

The log2 is a U5.11 value. For ``cost = 0`` it is 0. Otherwise, with
``n`` the index of the leading one of ``cost`` (0 to 22),
``log = 2048 n + f``, where ``f`` is the 11 bits below the leading one,
left aligned and truncated: ``f = (cost << 11 >> n) mod 2048``.

5.6 Frame sum, mean and offsets
-------------------------------

The frame sum ``F`` is the sum of the logs of all blocks of the frame
(29 bits). With the reciprocal ``q`` (Q0.24, register RECIPROCAL), the
strength ``s`` (Q2.6, STRENGTH bits 7:0) and the clip ``c`` (0 to 15,
STRENGTH.CLIP, bits 11:8) in force for the frame:

* ``mean = min(65535, (F q + 2^23) >> 24)``, rounded half up
* for each block, ``d = log - mean`` (17-bit signed) and ``p = d s``
  (25-bit signed, 17 fractional bits)
* ``o = sign(p) ((|p| + 2^16) >> 17)``, rounded half away from zero
* the offset is ``o`` clipped to ``-c`` to ``+c``, as an 8-bit two's
  complement value

The reciprocal is software's, normally ``round(2^24 / (width x height))``.
The engine uses it as programmed. For one block, where this gives 2^24,
software writes 0xFFFFFF, which gives the mean F exactly.

6. Operation
============

6.1 Records and offsets
-----------------------

One record is sent for each block, in input order. The following table
gives the record format.

==========  ==============================================================
Bits        Field
==========  ==============================================================
15:0        log2 of the block cost, U5.11
22:16       block column ``bx``
29:23       block row ``by``
30          temporal flag, 1 when the SAD was below the intra cost
31          last block of its frame (equal to ``m_axis_rec_tlast``)
54:32       block cost
63:55       frame number modulo 512, counted from 0 after a core reset
==========  ==============================================================

After the last block of a frame, the offsets of the frame are sent in
block raster order, four to a 32-bit beat. Block ``4i + j`` is in bits
``8j + 7 : 8j`` of beat ``i``. The frame takes ``ceil(width x height / 4)``
beats, the last with ``m_axis_qp_tlast``, and lanes beyond the last block
are 0.

6.2 Flow control
----------------

No stage of the datapath stalls. Backpressure acts only at the input:

* ``s_axis_pix_tready`` comes from a register and falls when the skid
  buffer may fill.
* The first beat of a block enters ``p01`` only when the record FIFO (two
  entries) and the map write queue (two entries) each have an entry that
  no admitted block has reserved. The block then reserves one of each.
* The first beat of the last block of a frame also waits until the
  normalization of the previous frame has sent its last beat.

A record waits in the record FIFO while ``m_axis_rec_tready`` is low. The
map holds one frame. Normalization of frame N runs while frame N+1 streams
in. The map write of word ``j`` of frame N+1 waits in the write queue
until normalization of frame N has read word ``j``, or at once when ``j``
lies at or beyond the words that frame N used. When a map write and a
normalization read meet on one bank in one cycle, the write is performed
and the read is repeated in the next cycle.

6.3 Latency and throughput
--------------------------

With ``m_axis_rec_tready`` high and no record waiting, the record of a
block is valid 17 cycles after the handshake of its last beat. With both
output streams ready the engine accepts one beat in every cycle, with two
exceptions. A frame that takes the shadow copy loses two cycles at its
start (section 6.5), and the last block of a frame waits for the previous
frame's last offset beat (section 6.2).

6.4 Settings in force
---------------------

* The frame size and all other settings of a frame come from the shadow
  copy taken before its first beat.
* The edge weight of a block is the shadow's value in the cycle that the
  block's last beat is in ``p01``.
* The reciprocal, strength, clip and block count of a frame are the
  shadow's values in the cycle that the frame's last beat is in ``p01``.
  The normalization unit keeps them until the frame's offsets have been
  sent.

6.5 Shadow copy
---------------

Register writes reach the engine only through a shadow copy of FRAME_SIZE,
EDGE_WEIGHT, RECIPROCAL and STRENGTH, both fields of STRENGTH included.
A frame takes the copy when a commit is pending at the handshake of its
first beat, at edge e. The copy and CONTROL bit 0 change at edge e + 1,
and the beat enters ``p01`` at edge e + 2 at the earliest. A commit is
pending after software writes 1 to CONTROL.COMMIT and after a core reset.
It is cleared when the copy is taken. A commit written in the same cycle
as a copy, or while the beat still waits, stays pending for the next
frame. From release 3.1 the fall of the pending commit sets
STATUS.COMMIT_DONE (section 13.1).

6.6 Protocol errors
-------------------

The engine frames the stream by its own counters from the shadow's frame
size. ``tlast`` and ``tuser`` are only checked against them:

* ``tlast`` asserted on a beat other than 255 of a block, or deasserted on
  beat 255, sets STATUS.TLAST_ERROR.
* ``tuser`` asserted on a beat other than the first of a frame, or
  deasserted on that beat, sets STATUS.TUSER_ERROR.

The beat is processed as its counters place it in both cases. Records and
offsets follow from the pixels as placed. A core reset brings the counters
back to the first beat of a frame.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

All clocks come from the port ``clk``, as listed in the following table.

===============  ==================================  ==========  ========  ==========
Clock            Source                              Period      Shift     Insertion
===============  ==================================  ==========  ========  ==========
``clk``          port ``clk``                        0.833 ns    10 ns     350 ps
``clk_axil``     clock gate in ``u_clock_divider``   1.666 ns    as clk    420 ps
``s_axil_aclk``  ``clk_axil`` at its output port     1.666 ns    as clk
===============  ==================================  ==========  ========  ==========

The periods are those of the 1.2 GHz grade. The 1.0 GHz grade has 1.000
ns and 2.000 ns (section 11.1).

``clk_axil`` is ``clk`` gated on every second cycle, so its rising edges
lie on rising edges of ``clk`` and both share one tree. Skew is at most
80 ps within and between the clocks. The register master clocks its side
of the AXI4-Lite port with ``s_axil_aclk``, and the port is timed against
that clock at its pin. Paths between ``clk`` and ``clk_axil`` are timed in
one ``clk`` period.

Registers that load in only part of the cycles are clocked behind clock
gates, and every gate has its test enable on ``scan_en``. The RTL places
gates for the large register sets of the intra unit, the neighbour store,
the map and the normalization unit, and one in front of the clock pin of
each SRAM, enabled by the SRAM's chip enable. An SRAM draws 1.345 pJ on
each edge of its clock pin whatever its chip enable, and holds its output
while chip enable is low, so the gate saves that energy in every idle cycle
without changing what the SRAM reads or writes. Synthesis adds a gate for
each other register enable shared by 4 or more bits, with up to 128 bits
behind one gate. The pipeline stages of the pixel input and the edge and
motion unit load with every input beat, in 98% of the cycles of a steady
stream, and keep their enables as multiplexer feedback, since a gate there
would add its own power and a tree branch for no saving.

The following tables give the gate and enable of each register group and
SRAM, its width and the share of cycles in which it loads in the
testbench's first run, or the reason why it runs free. They are generated
by ``make update-clock-gating-table`` from the synthesized netlist and the
activity of the sign-off run that they name.

.. include:: clock_gating.rst

7.2 Resets
----------

Each reset port is sampled by a two-flop synchronizer on ``clk`` that has
no asynchronous clear, so both edges of the internal reset fall on ``clk``
edges. Control registers (valid bits, counters, pointers, flags and
programmed values) have a synchronous reset. Datapath registers have none,
because no result is taken from them without a valid bit.

========  ================  ==================================================
Reset     Port              Resets
========  ================  ==================================================
Core      ``rst_n``         pixel input, line buffer and map control,
                            pipeline, normalization, output streams, shadow
Register  ``axil_rst_n``    AXI4-Lite interface, register file, status bits
========  ================  ==================================================

The divider stops ``clk_axil`` low while both internal resets are
asserted and runs in every other case. After the register reset is
released, the register domain is held in reset for 8 more ``clk`` cycles
so that ``clk_axil`` gives it at least three edges. Interface behaviour of
each reset is given in the interface description.

7.3 Modes
---------

=========  ==========================================================
Mode       Conditions
=========  ==========================================================
func       ``scan_en`` = 0, ``clk`` at 1.2 GHz (1.0 GHz in release 1.4)
shift      ``scan_en`` = 1, ``clk`` at 100 MHz, both resets inactive
=========  ==========================================================

7.4 Test
--------

Every clock gate has its test enable on ``scan_en``, so every register
shifts on ``clk`` in the ``shift`` mode. Eight scan chains are stitched
after global placement, between ``scan_in[i]`` and ``scan_out[i]``, with
926 or 927 flip-flops each in release 2.0, the spare flip-flops included. Each chain takes one vertical stripe of the
core with an equal count of flip-flops. Within a stripe the flip-flops
behind one clock gate, or on the free ``clk`` tree, are chained together,
each group from bottom to top or back in turn, ordered by mean height. A
hop between two branches of the tree meets the skew between them and
needs hold buffers, which also switch with the functional data, so the
hops between branches are kept to about one for each group in a stripe.
``scan_out`` is tied low in the RTL, and the chains drive it in the
layout.

The flip-flops that are not on a chain are listed in the following table,
as counted in the layout netlist by the scan shift simulation.

=============================================  =====  ===============================================
Flip-flops                                     Count  Reason
=============================================  =====  ===============================================
``u_reset_sync_core/stage_1`` and ``stage_2``  2      reset synchronizer, kept a plain two-flop
                                                      chain from the asynchronous reset input, whose
                                                      reset is set from ``rst_n`` in test
``u_reset_sync_axil/stage_1`` and ``stage_2``  2      as above, from ``axil_rst_n``
Copies of ``u_normalize/strength_latched[0]``  2      register copies made by the layout flow,
and ``u_map/block_index[0]``                          one of each (section 8.3)
=============================================  =====  ===============================================

A register copy is a scan flip-flop whose inputs, ``SI`` and ``SE``
included, are connected to its original's. In shift it loads the same bit
as its original, so it holds its original's value after every shift and
capture, and its output faults are observed through the registers that it
drives. The scan shift simulation checks every copy against its original
in every shift cycle.

8. Floorplan
============

8.1 Outline
-----------

The outline is derived from the synthesized area, with every flip-flop
counted at the area of the scan flip-flop ``SDFHx1`` (0.3645 um2) that
replaces it after the floorplan. The core is sized for 54% utilization
(standard cells, taps and macros over the core area) with a height of 1.6
times the width. The outline was fixed at RTL freeze (run 005) from the
synthesis of that RTL, as derived in the following table.

==============================================  ====================
Item                                            Value
==============================================  ====================
Standard cells, flip-flops at scan area         6,273.6 um2
Macros (4 x 16.72 x 42.0, 2 x 20.33 x 166.6)    9,582.9 um2
Taps, share of the core                         0.5%
Core area at 54%, snapped                        29,687 um2
Core (width x height)                           136.080 x 218.160 um
Core to die margin                              2.16 um
Die (width x height)                            140.400 x 222.480 um
==============================================  ====================

The core width and height are snapped to the 0.270 um row height and the
0.048 um pitch of the M4 tracks that the macro pins use. The margin of
2.16 um is eight rows and 45 such pitches.

From release 1.1 on, the outline and every pin are those of release 1.0,
so that a parent built around release 1.0 takes a later release in its
place. The floorplan sets the core to 2520 sites by 808 rows, and places
each signal pin with its release 1.0 shape from ``flow/release_pins.tcl``,
which ``make release-pins`` writes from the release 1.0 layout. The
sign-off's frozen check compares ports, pin shapes, pin order and outline
with that layout, which ``make release-1.0`` builds from the release's own
commit.

8.2 Macros and pins
-------------------

The macros are placed as given in the following table, in core
coordinates with the origin at the lower left.

=====================  =========  ================  ==========================================
Macro                  Instances  Size (um)         Place and orientation
=====================  =========  ================  ==========================================
``fakeram7_2048x39``   2          20.33 x 166.6     against the north core edge, bank 1 at the
                                                    east core edge, bank 0 12 um west of it,
                                                    both R0 with their pins facing west
``fakeram_256x64``     4          16.72 x 42.0      north-west corner, two columns of two,
                                                    12 um apart, the west column MY and the
                                                    east column R0, pins facing the channel
=====================  =========  ================  ==========================================

The pixel pins are on the west edge between y = 50 um and 130 um. The
record and offset pins are on the east edge below the map banks, the
register, interrupt, clock, reset and scan pins on the south edge with the
clock at its middle. Data flows west to east. The channels between the
macros and along their pin edges hold only soft placement blockages, so
that hold buffers can still be placed there.

8.3 Placement and register copies
---------------------------------

The placement of run 028 is shown in the following figure, with each
cell coloured by its unit (``make unit-picture``). The pixel input sits
at the west pins, the neighbour store and line buffer control under the
line buffer banks in the north-west, and the intra unit fills the middle
and south-west of the core. The edge and motion unit lies between the
pixel input and the intra unit. The map control runs along the west pin
edge of the map banks. The block unit and the normalization unit lie in
the south-east, under the map banks and next to the east record and
offset pins, and the register file at the south edge beside its pins.

.. figure:: images/genipap_aqm_units.png
   :width: 60%

   Standard cells of run 028 by unit, SRAM macros outlined

The routed block is shown in ``images/genipap_aqm_routed.png``.

After detailed placement the layout flow tries copies of late registers
with 64 loads or more. A register with worst slack under 83 ps, a tenth
of the period, is split
into one copy for each 160 loads, at least two, each copy placed at the
centre of its load group. Every split is judged on one timing state, with
the new nets buffered for slew and load but before timing repair, and a
split is kept only where the register's worst slack improves. The copies
kept, and the registers tried and not kept, are listed in the register
clone record (``doc/records/clone_registers.rst``).

8.4 Spare cells
---------------

From release 1.2 on, the block holds spare cells in its base layers, so
that a late functional change can be made in the metal layers alone. They
stand in clusters on a square grid of 27 um pitch, centred on the core, so
that every point of the core lies within 19.1 um of a grid point. A grid
point holds a cluster where standard cells lie within 20 um of it after
global placement and a free place for the cluster is found within 8 um.
Of the 40 grid points, 25 hold a cluster. The points over the map banks,
and those over the line buffer banks and their channels, have no room.
Every unit has clusters within 20 um of its cells, as the spare cell
record (``doc/records/spare_cells.rst``) counts by unit and kind.

The cells of one cluster are given in the following table. The mix serves
the changes that this design is likely to need late: a register field
with its write decode, a comparison against it, a 2:1 multiplexer and a
state bit. The kit has no multiplexer cell, so a 2:1 multiplexer is an
AO22 with one inverter on its select.

========================  =====  ========================================
Cell                      Count  Use in a patch
========================  =====  ========================================
``INVx1``                 3      inversions, multiplexer select
``BUFx2``                 2      long wires, hold delay
``NAND2x1``, ``NOR2x1``   2 + 2  decode, enables
``AOI21x1``, ``OAI21x1``  2 + 2  comparison and carry terms
``AOI22x1``, ``OAI22x1``  1 + 1  two-term selects
``AO22x1``                2      2:1 multiplexer
``XOR2x1``, ``XNOR2x1``   1 + 1  sign, increment, equality
``SDFHx1``                4      register bits, on the scan chains
``ICGx1``                 1      enable of the four register bits
``TIELOx1``, ``TIEHIx1``  1 + 1  tie nets of the cluster
========================  =====  ========================================

A cluster within 20 um of registers on ``clk_axil`` (two clusters, at the
register file) holds a second ``ICGx1`` on ``clk_axil`` with four more
flip-flops, so that a register of the register port can also be added
without a new clock wire. The spare cells are LVT, so that a patch keeps up
with the logic around it. They number 660 (26 in a cluster, 31 with the
``clk_axil`` gate), 1.6% of the placed cells, at 98.6 um2 of cell area.

Every input of a spare logic cell and every spare flip-flop's ``D`` are on
the cluster's tie-low net, and the logic cells' outputs are open. The
spare gates' ``CLK`` is on the clock tree, their test enable ``SE`` on
``scan_en`` and their functional enable ``ENA`` on the cluster's tie-high
net. The spare flip-flops are on the scan chains, so they shift in test,
and a patch register on one of them is scanned like any other. A patch
register takes its clock from the spare gate, whose ``ENA`` is moved from
the tie-high net to the register's enable, so that it needs no new clock
wire. The functional enable is tied high rather than low because a
flip-flop whose clock is off in the ``func`` mode leaves the scan input of
the flip-flop after it on its chain with no timed path in that mode, which
the sign-off does not accept (run 014: 19 endpoints and three ``scan_out``
ports untimed). The spare flip-flops therefore take their clock in every
mode and load 0 at every edge.

Spare cells are named ``spare_<cluster>_<kind><index>``, the cluster as
``rNNcMM`` by grid line and column, for example
``spare_r01c03_nand21``. They are placed by the layout stage ``spares``
after global placement, with the placement status FIRM, so that no later
stage moves them. The logic cells and tie cells are marked do-not-touch,
so that repair neither resizes nor buffers them, and the threshold
recovery passes over every spare cell. The flip-flops and gates are left
to the tree builder, which does not take a do-not-touch register.

8.5 Functional change
---------------------

Release 1.3 changed the clip of the offsets from 12 to the register field
CLIP (section 5.6) as a patch on the spare cells of release 1.2. That patch
missed setup by about 1.2 ns at SS, because the RTL of release 1.3 put the
comparison with CLIP inside the offset arithmetic, so that the patch
rebuilt the magnitude, the comparison, the select and the sign in series on
the offset path.

Release 1.4 has the function of release 1.3 and writes the clip in a form
that a patch can carry. The normalization unit computes release 1.2's
offsets, clipped at 12, as before, as nets of their own, before and after
the lanes past the frame's last block are zeroed (``raw_offsets_base`` and
``offsets_base``). A unit of its own for each
lane (``aqm_offset_clip``) passes release 1.2's result on unless the
magnitude passes CLIP or 12, and then gives the magnitude limited to CLIP
with the product's sign. Where neither limit is passed the two rules agree.
``make offset-rule`` proves the normalization unit equal to release 1.3's
for every product and every CLIP.

The patch trial (``make patch-estimate``) starts from release 1.2's routed
database, which ``make release-1.2`` builds from that release's commit,
and from a netlist synthesized from a copy of the new RTL in which those nets
and their successors (``raw_offsets`` and ``offsets``) are marked to be
kept. The release's own synthesis is left free to merge them, which saves
70 um2 of cells and 0.2 mW. The two netlists are
simulated on random values of their registers, inputs and SRAM outputs,
with the registers paired by name, and changed compare points are found as
in release 1.3. Every net of the base that carries one of the kept offsets,
or its complement, is found by simulation and proved by SAT. Its loads
outside the base's own offset logic move to a patch net, and the patch
reads the base net. The rest of the change is rectified as in release 1.3.
The patch is mapped onto the spare kinds, each cell is put on the free
spare of its kind that needs the least wire, and setup is timed at SS
before any routing, with the base's nets on their extracted wires and the
patch's nets on wires estimated from the placement. Timed so, release
1.2's layout without a patch has 19.8 ps. A patch is routed only where it
shows the goal's 15 ps.

Three forms of the select were tried (run record 020). The following table
gives the cells of the patch in the new netlist, the spares that carry it
and its setup at SS.

=====  ====================================================  =====  ======  ==========  ========
Form   Select                                                Cells  Spares  Setup (ps)  Slew or
                                                                                        cap.
                                                                                        misses
=====  ====================================================  =====  ======  ==========  ========
1      magnitude against CLIP and 12, limited magnitude        212     352      -1,608       241
       with the product's sign (the RTL of release 1.4)
2      clipped magnitude against CLIP below 12, the excess     218     334      -1,658       225
       over 12 against CLIP - 12 above it
3      base result saturated at CLIP from the base result      235     331      -3,252       277
       alone, the excess over 12 from the product
=====  ====================================================  =====  ======  ==========  ========

Every form keeps the base's offset path, and form 1 adds three levels of
the new netlist after it. The select itself, however, takes 210 to 235
cells, which the spare kinds turn into 331 to 352 spares, 70% to 74% of
the 475 logic spares. Only 149 of them lie within 20 um of the
normalization unit, so the select's paths cross the die from the product
registers, whose x1 flip-flops then drive wires to far spares. The best
form, that of the RTL, misses by 1.61 ns, and each form leaves more than
200 slew or capacitance misses. Release 1.4 is therefore built in all
layers by the flow of release 1.2, with the spare field of section 8.4
and the boundary of release 1.0.

A base meant to take such a change in its metal would differ in three
ways. The offset rule would leave slack for it: the FIFO would hold the
unclipped offset, and the clip would sit at its read side, where the read
multiplexer leaves several hundred picoseconds, or the rule would span two
stages. The spare field would follow the logic: clusters beside the
arithmetic units (normalization, block, intra) at half the pitch, each
with more inverters, NAND2 and AO22 cells, which made up most of these
patches. And a share of the spares would have stronger drives, so that a
patch cell that must reach 50 um or more need not take a buffer level.

9. Power
========

One supply, VDD and VSS. M1 and M2 rails, M5 and M6 straps with macro
grids on M5 over each SRAM's M4 supply pins, and M8 and M9 straps with the
block's supply pins on M9. Signal and clock routing may use M1 to M7; from
release 1.1 on the router starts at M2, since its short M1 jogs beside
cell pins broke the sign-off deck's via rule V0.M1.AUX.3 (three markers in
run 011), and M1 carries only the cells' own shapes and the rails. Static
IR drop is at most 2% of the supply on each rail at the SS corner, with
2 mW for each ``fakeram_256x64`` and 3 mW for each ``fakeram7_2048x39``.

The block's power on the testbench's sustained workload at the SS corner
is given in the following table for release 1.0 (run 009) and release 1.1
(run 012), as the sign-off measures it. The SRAM figures rest on the
SRAMs' typical-only views and the specification's fixed 14 mW for the six
SRAMs, so they are estimates; the standard-cell figures come from the
kit's SS Liberty with the run's extracted wires and activity.

=========================  ===========  ===========
Figure                     Release 1.0  Release 1.1
=========================  ===========  ===========
Block                      44.54 mW     26.98 mW
SRAM macros (estimate)     30.92 mW     14.96 mW
Standard cells             13.62 mW     12.02 mW
of which clock tree        2.09 mW      1.89 mW
Standard-cell leakage, SS  0.384 mW     0.228 mW
Standard-cell leakage, TT  0.053 mW     0.027 mW
=========================  ===========  ===========

The tables of both runs by class and by unit are in the run record of
release 1.1 (``runs/010-power-recovery.rst``).

10. Unit interfaces
===================

The units meet at the signals of ``rtl/genipap_aqm.sv``. Their timing
contracts are given here. ``core_reset`` is the synchronized, active-high
core reset, and every unit's control registers reset on it synchronously.

10.1 Input stage
----------------

``u_pixel_input`` drives the ``p01_`` signals, the input register. In a
cycle with ``p01_valid`` high they hold one beat with its position:
``p01_beat`` (0 to 255 in the block), ``p01_block_x``, ``p01_block_y``
and ``p01_frame_last`` (beat 255 of the last block). With ``p01_valid``
low they hold no beat, and the pixels may change in any cycle. ``block_admit`` is high in the cycle that beat 0 of a
block is in ``p01``. ``shadow_load`` is a one-cycle pulse in the cycle that
the shadow copy is taken (specification section 6.5), and the frame's
first beat enters ``p01`` no earlier than the next cycle.
``record_slot_free`` and ``map_slot_free`` are high while an unreserved
entry exists, and ``normalize_idle`` while the normalization unit has no
frame in progress. Beat 0 of a block enters ``p01`` only while all three
allow it (``normalize_idle`` only for the last block of a frame), and its
reservation is counted from the next cycle, so those signals may be one
cycle late. ``tlast_error`` and ``tuser_error`` are one-cycle pulses.

10.2 Neighbours and intra
-------------------------

``u_neighbors`` presents ``top``, ``left`` (pixel ``j`` in bits
``10j + 9 : 10j``), ``corner``, ``top_available`` and ``left_available``
for a sub-block in the cycle that its beat 0 is in ``p01``. They are valid
in that cycle only, so ``u_intra`` samples what it needs then. The line
buffer returns ``read_data`` in the cycle after ``read_enable``, and
``u_neighbors`` never reads and writes one bank in the same cycle.

``u_intra`` raises ``intra_valid`` for one cycle with a block's
``intra_cost`` when the block's last beat has reached ``p12``.
``u_edge_motion`` holds a block's ``edge_energy`` and ``temporal_sad``
from the cycle its last beat reaches ``p08`` until the next block's last
beat reaches ``p08``.

10.3 Block unit and map
-----------------------

``u_block`` latches the edge weight in the cycle that a block's last beat
is in ``p01``. It raises ``log_valid`` for one cycle in the cycle after
the record register ``p17`` is loaded, with ``log_value`` and
``log_frame_last``. ``frame_sum_valid`` is high for one cycle with the
complete ``frame_sum`` in the cycle after the last block's
``log_valid``. ``u_map`` counts the
logs of a frame to find each block's index, pairs them into words, and
holds each word in the write queue until the interlock of section 6.2 lets
it through. ``map_write_idle`` is high while the queue and the pairing
register hold nothing to write.

10.4 Normalization
------------------

``u_normalize`` latches the block count, reciprocal, strength and clip in
the cycle that ``p01_frame_last`` is high with ``p01_valid``, and the frame
sum with ``frame_sum_valid``. It starts reading once ``map_write_idle``
is high. A read request names a bank address ``i``, the words ``2i`` (bank
0) and ``2i + 1`` (bank 1), which hold blocks ``4i`` to ``4i + 3``.
``read_accept`` is high in the cycle that the request is taken, and
``read_data`` (block ``4i + j`` in bits ``16j + 15 : 16j``) is valid with
``read_data_valid`` in the next cycle. While ``busy``, addresses below
``next_address`` have been read and the frame uses ``address_count``
addresses. ``frame_done`` is a one-cycle pulse two cycles after the edge
at which the last offset beat is sent.

11. Speed grades
================

The block is built in two speed grades with the same ports, pin shapes,
pin order, outline and function. Release 1.4 is the 1.0 GHz grade and
release 2.0 the 1.2 GHz grade, with ``clk`` at 833 ps. At 1.2 GHz the
engine takes 4.8 Gpixel/s, eight 3840x2160 channels at 60 frames per
second with 20% margin. This section gives what the faster grade changes:
the clocks, the stream port registers, the frame sum stage, and the
thresholds and sizes that synthesis and the layout flow choose.

11.1 Clocks and port budgets
----------------------------

The clock periods of the two grades are given in the following table.

===============  ===========  ===========
Clock            1.0 GHz      1.2 GHz
===============  ===========  ===========
``clk``          1,000 ps     833 ps
``clk_axil``     2,000 ps     1,666 ps
``s_axil_aclk``  2,000 ps     1,666 ps
shift            10 ns        10 ns
===============  ===========  ===========

The port budgets outside the block stay in picoseconds, because the fetch
unit's logic and the route across the core to rate control do not get
faster with the block. The time left inside the block therefore shrinks by
the whole 167 ps on ``clk`` and by 334 ps on the register port, as the
following table gives. It is the period less the outside budget and the
30 ps of setup uncertainty, from the mean clock arrival at the registers
(for the register port, from ``s_axil_aclk`` at its pin).

==========  ========  ==================  ==================
Edge        Outside   Inside at 1.0 GHz   Inside at 1.2 GHz
==========  ========  ==================  ==================
West        400 ps    570 ps              403 ps
East        550 ps    420 ps              253 ps
South       1,000 ps  970 ps              636 ps
==========  ========  ==================  ==================

The reset inputs are bounded at one ``clk`` period, 833 ps, from the pin
to the first synchronizer stage.

11.2 Stream handshakes
----------------------

The late inputs of the three streams reach only a few single flip-flops in
the cycle that they arrive, and every handshake output is one flip-flop
followed only by the AND with ``~core_reset``, so that the output is low
from the first edge of a core reset.

``s_axis_pix_tvalid`` reaches five flip-flops: ``p01_valid``,
``skid_valid``, ``ready`` and the two error flags. The pixels of ``p01``
load in every cycle from the head of the skid register, and only
``p01_valid`` marks a beat. The position counters run one beat ahead of
the ``p01`` position fields and both step with ``p01_valid``, so neither
waits for the handshake. The skid register loads when it is empty and the
head cannot enter ``p01``, which is known from registers. A beat passes
straight from the port into ``p01`` while the skid register is empty, so
the last beat of a block still reaches ``p01`` at its handshake edge.
``s_axis_pix_tready`` is the ``ready`` flip-flop.

The record register ``p17`` holds two entries in a ring, with a write
select and a read select. A record is written into the entry at the write
select with ``p16_valid`` alone as the enable, because the block's
reservation (section 6.2) leaves that entry free. ``m_axis_rec_tdata`` and
``m_axis_rec_tlast`` pass one 2:1 select from the entry at the read select,
and ``m_axis_rec_tvalid`` is the flip-flop ``output_valid``.
``m_axis_rec_tready`` selects between two next states of the read select,
the two entry valid bits and ``output_valid``, each formed from registers
with the reset folded in. The reservation count takes a sent record one
cycle later, from the moved read select, so a block admission after
backpressure can come one cycle later. A record is valid at the port in
the cycle after it is written, as in release 1.4, so the record latency
stays 17 cycles (bench run ``workload``).

The offset port has the same form. Its two entries load from the offset
FIFO, or from the product when the FIFO is empty, while their own valid
bit shows them free, so ``m_axis_qp_tready`` reaches no FIFO pointer. The
read credits, the end of the read state and ``frame_done`` see a sent beat
one cycle later, from the moved read select. A map read therefore holds its
credit for 7 cycles instead of 6, and the credits grow from 8 to 9 to keep
one credit of margin at full rate. The FIFO shrinks from 8 to 7 entries,
so 9 beats are stored as before. With ``m_axis_qp_tready`` high the port
sends one beat in every cycle except one cycle for each map write that
meets a normalization read, and 2,040 beats in 2,040 cycles for a 120 x 68
frame when no frame streams in behind it. ``frame_done``, STATUS.FRAME_DONE and FRAME_COUNT follow the last
beat one cycle later than in release 1.4.

The three gates take the synchronized core reset itself. A copy of the
synchronizer's last stage beside each edge was tried (run 024) and failed
the sign-off's crossing check, which requires the first stage to feed one
flip-flop. Separate synchronizers for the ports were not used, since they
could release one cycle apart from the core. The layout buffers the reset
net, and the path from the synchronizer to ``s_axis_pix_tready`` has
+35.5 ps at SS in run 028 (``runs/028-worst-paths.txt``).

11.3 Stage budget
-----------------

The following table gives each stage's worst setup slack at SS on the
routed database at both grades, and its need, the period less the slack,
which is the stage's worst path with its setup time, uncertainty and
skew. The 1.0 GHz figures are those of release 1.4's layout, rebuilt
from commit 6026a06 in a folder of its own with the same cell area
(6,671.9 um2) as run 022, and the 1.2 GHz figures those of release 2.0's
database (run 028, ``doc/records``). Both were read by the stage slack
check with the routed wires, release 1.4's by ``make stage-slack`` in a
checkout of 6026a06 with the mended ``scripts/timing_setup.tcl`` of this
release put in. Up to run 029 that check timed a routed
database without its wires, and release 1.4's column read then, which
stood here before, was far too high (+240.4 ps at ``p01`` against +31.1
ps, and +50.4 ps at ``p03`` against +20.7 ps). Threshold recovery brings
every straight stage to about 20 ps, its floor. At 1.0 GHz the ``p17``
row is the frame sum, which release 2.0 moves to ``p18``.

=======  ==================  ===============  ==================  ===============
Stage    Slack at 1.0 GHz    Need at 1.0 GHz  Slack at 1.2 GHz    Need at 1.2 GHz
=======  ==================  ===============  ==================  ===============
``p01``  31.1 ps             968.9 ps         20.9 ps             812.1 ps
``p02``  22.1 ps             977.9 ps         21.3 ps             811.7 ps
``p03``  20.7 ps             979.3 ps         19.5 ps             813.5 ps
``p04``  22.0 ps             978.0 ps         20.9 ps             812.1 ps
``p05``  22.1 ps             977.9 ps         21.8 ps             811.2 ps
``p06``  22.8 ps             977.2 ps         21.9 ps             811.1 ps
``p07``  22.5 ps             977.5 ps         21.6 ps             811.4 ps
``p08``  20.1 ps             979.9 ps         19.8 ps             813.2 ps
``p09``  20.7 ps             979.3 ps         20.7 ps             812.3 ps
``p10``  21.8 ps             978.2 ps         20.9 ps             812.1 ps
``p11``  22.9 ps             977.1 ps         21.7 ps             811.3 ps
``p12``  23.8 ps             976.2 ps         22.4 ps             810.6 ps
``p13``  92.0 ps             908.0 ps         21.4 ps             811.6 ps
``p14``  23.2 ps             976.8 ps         22.0 ps             811.0 ps
``p15``  396.2 ps            603.8 ps         259.8 ps            573.2 ps
``p16``  241.4 ps            758.6 ps         67.1 ps             765.9 ps
``p17``  22.9 ps             977.1 ps         397.1 ps            435.9 ps
``p18``  -                   -                21.3 ps             811.7 ps
=======  ==================  ===============  ==================  ===============

Synthesis at 833 ps maps the arithmetic for delay, and placement and
repair take faster thresholds and sizes where the paths need them, so
every stage meets 833 ps in its place. p15 and p16 keep most of their
slack, and no logic was moved between the straight stages. One move was
made: the frame sum is accumulated at ``p18`` from the held ``p17`` log
(section 4.3), which takes the 29-bit addition off the path into the
record register.

11.4 Multicycle paths
---------------------

The grade adds no multicycle path. Three paths hold their operands for
more than one cycle and could take one: the column accumulator loop at
``p08``, loaded every second cycle, the block-cost self path at ``p12``,
loaded once for each sub-block, and the edge product at ``p09`` and
``p10``, whose operands are held for the block. Each meets 833 ps as a
single-cycle path (the ``p08``, ``p09``, ``p10`` and ``p12`` rows above),
so every path of ``clk`` is timed in one cycle and no exception needs a
proof.

11.5 Thresholds and hold
------------------------

Synthesis and repair mix the three thresholds, and SLVT is capped at 35%
of the cells. After routing, the recovery stage steps each cell to the
next slower threshold of the same size where the setup slack stays at or
above 20 ps through the swapped cell. Where the routed design starts
lower, its own worst slack bounds the worst slack of every round, and each
swap still keeps 20 ps through its cell, so the SLVT share is set by the
critical cones alone. The
shares of the final database by unit are given in the following table
(``make vt-share``, run 028).

=====================  ======  =====  =====  =====
Unit                   Cells   SLVT   LVT    RVT
=====================  ======  =====  =====  =====
``u_intra``            27,268  12.7%  27.7%  59.6%
``u_normalize``        4,144   6.6%   12.4%  81.0%
``u_edge_motion``      2,632   1.0%   18.2%  80.8%
``u_neighbors``        1,825   0.4%   0.5%   99.1%
``u_block``            1,440   6.0%   8.2%   85.8%
``u_registers``        590     0.2%   0.5%   99.3%
``u_pixel_input``      564     0.4%   3.7%   95.9%
``u_map``              529     0.4%   7.9%   91.7%
other units            183     0.5%   59.6%  39.9%
repair, tree and port  7,134   6.2%   30.0%  63.9%
Block                  46,309  9.3%   23.7%  67.0%
=====================  ======  =====  =====  =====

Hold is repaired at FF with a margin of 15 ps, and at 5 ps where the only
place for a buffer lies on a path within 100 ps of a setup miss at SS.
The stream ready inputs reach their port flip-flops about 20 ps after the
mean clock arrival at FF and about 35 ps before it at SS, so the ready
nets need hold buffers at FF, and each buffer there costs 25 to 43 ps of
setup at SS against the east edge's 253 ps. In run 028 the two ready nets
carry six hold buffers, one or two on each branch to a port flip-flop,
and the final database holds 1,141 in all.

12. Square derivative
=====================

The derivative level ``genipap_aqm_sq`` (top module ``genipap_aqm_sq``)
is built from the same units for a chip whose encoder cores leave a square
slot for each engine and whose memories are at most 256 words deep. It has
release 2.0's function bit-exact, its ports, clocks, modes, port budgets
and targets (section 11). Only the map memories, the map unit and the
outline differ. ``genipap_aqm`` is built unchanged from the same commit.

12.1 Map organization
---------------------

The map is held in two ``fakeram7_256x256`` macros behind the wrapper
``aqm_sram_256x256``, in the unit ``aqm_map_wide``, which keeps the
instance name ``u_map`` and the ports of ``aqm_map`` but for
``block_admit``. The two organizations are compared in the following
table.

=========================  ======================  ======================
Item                       ``genipap_aqm``         ``genipap_aqm_sq``
=========================  ======================  ======================
Macro                      ``fakeram7_2048x39``    ``fakeram7_256x256``
Banks, size (um)           2, 20.33 x 166.6        2, 33.25 x 84.0
Logs per word              2 (bits 31:0)           16 (bits 255:0)
Block ``n``                word ``n/2``            word ``n/16``, slot ``n%16``
Word ``w``                 bank ``w%2``            bank ``w%2``
Bank address of word w     ``w/2``                 ``w/2``
Words of a 120 x 68 frame  4,080                   510 of 512
Write path                 two-entry queue         gather register
Macro area                 9,582.9 um2 (all six)   8,395.3 um2 (all six)
=========================  ======================  ======================

The macros have no write mask, so whole words are written. Slot ``k`` of
the word holds its log in bits ``16k + 15 : 16k``.

12.2 Gather register and word interlock
---------------------------------------

``u_map`` counts the logs of a frame as in section 10.3. Each log is
written into its slot of a 256-bit gather register. The log in slot 15,
or the last log of a frame, finishes the word, and a frame's last word is
written with only its first slots new. Slots beyond a frame's last block
keep earlier values and are never sent, because lanes beyond the last
block are 0 (section 6.1).

A finished word waits until the interlock lets it through. The interlock
of section 6.2 is kept per word: word ``w`` of frame N+1 is written once
the normalization of frame N has captured the data of all four of the
word's read requests (``next_address`` at least ``4w + 4``) or of all the
frame's requests (``next_address`` equal to ``address_count``), at once
when ``4w`` lies at or beyond frame N's ``address_count``, and at once
when no normalization is busy. The second case frees frame N's last word
when it is partial. The write is decided one cycle ahead from
registers, and the bank is written in the next cycle. When a write and a
normalization read meet in one cycle, the write is performed and the read
waits (``read_accept`` low).

12.3 Reads
----------

A read request of ``u_normalize`` names request ``i``, the blocks ``4i``
to ``4i + 3``, which are quarter ``i%4`` of word ``i/4``. Every request
reads its word from the macro again, and the quarter is selected from the
macro output only in the next cycle, with ``read_data_valid``. The
normalization unit's request of four logs a cycle, its nine read credits
and its seven-entry offset FIFO are those of ``genipap_aqm``.

A macro's output changes on every access to its bank, writes included, so
a word held at a macro output over several requests could be changed by a
write of the next frame between them. With a read for every request no
word is served from a macro output across a write (design review D1).

12.4 Admission
--------------

A block is admitted (section 6.2) only while ``map_slot_free`` is high,
in addition to the record FIFO and the rule for a frame's last block.
``map_slot_free`` is a register, loaded in every cycle with this
condition: no finished word waits on the interlock, and the word that
takes the next log is not one that the normalization of the previous
frame has still to read. Because at most two blocks are between
admission and their log, a word's first block is therefore admitted only
when the previous word's write is already allowed, and a finished word
never waits in the gather register when the next log arrives (design
review D2).

With the offset stream ready the normalization of a frame reads each word
long before the next frame's logs reach it, so the rule costs no
throughput. While ``m_axis_qp_tready`` is held low, the input stops once
the next frame's logs reach the first word that is still unread, which is
earlier than on ``genipap_aqm``, whose write queue holds two more words.
The records and offsets are the same at both levels.

12.5 Outline, floorplan and pins
--------------------------------

The outline is square and sized as in section 8.1, every flip-flop
counted at the scan flip-flop's area, for 54% utilization with no
allowance for growth. The first synthesis of the derivative (run 030)
gives the sizes in the following table. The outline was fixed at the
derivative's RTL freeze, whose RTL is that of commit b958faf, and its
locked limits hold the die area to 29,630 to 29,640 um2. A later change of
the derivative's RTL needs a reason from a report, a review or a failing
test.

==============================================  ====================
Item                                            Value
==============================================  ====================
Standard cells, flip-flops at scan area         6,700.1 um2
Macros (4 x 16.72 x 42.0, 2 x 33.25 x 84.0)     8,395.0 um2
Taps                                            105.2 um2
Core (3096 sites by 624 rows)                   167.184 x 168.480 um
Utilization at the floorplan                    53.96%
Core to die margin                              2.16 um
Die (width x height)                            171.504 x 172.800 um
Die area                                        29,635.9 um2
==============================================  ====================

The core width is a multiple of 0.432 um, which both the 0.054 um site
and the 0.048 um pin tracks divide, and the height a whole number of
eight-row groups. The height is 0.8% more than the width.

The macros are placed as for ``genipap_aqm`` (section 8.2), with the
sizes of the new map macros, as given in the following table. Every pin
of a ``fakeram7_256x256`` lies on its west edge in R0 (read data in the
lower 37 um, write data in the next 37 um, then address and controls), so
each map bank has a pin edge of 520 signal pins, and no two pin edges face
one channel.

=====================  =========  ===============  =========================================
Macro                  Instances  Size (um)        Place and orientation
=====================  =========  ===============  =========================================
``fakeram7_256x256``   2          33.25 x 84.0     against the north core edge, bank 1 at
                                                   the east core edge facing a 20 um channel
                                                   of its own, bank 0 west of that channel
                                                   facing the logic, both R0
``fakeram_256x64``     4          16.72 x 42.0     as in section 8.2
=====================  =========  ===============  =========================================

The channel between the map banks and a 6 um strip along bank 0's pin
edge are closed to global placement and open to the legalizer, as in
``genipap_aqm``. The pins keep their edges and, along each edge, release
1.0's order (``flow/edge_pins.tcl``). The south pins are placed at
release 1.0's places scaled to the wider edge, which keeps the clock at
its middle, the east pins at theirs scaled to the lower edge, below the
map banks, and the pixel pins are spread over y = 28.5 to 79.5 um, below
the line buffer.

12.6 Constraints and flow
-------------------------

Both levels read ``constraints/genipap_aqm.sdc``, whose clocks, port
budgets and derates name only ports, clock gate pins and library cells
common to both. The flow's stages and scripts are shared. A level is
chosen with ``LEVEL`` (``make LEVEL=genipap_aqm_sq``), which builds in
``build/genipap_aqm_sq`` and reads ``flow/genipap_aqm_sq.tcl`` after
``flow/settings.tcl``. That file changes the map macros, the core size,
the map channel and the pin placement, and sets one step that only the
derivative takes. The map banks' clock pins are hung from a tree net near
them and balanced against the registers that launch their inputs, not
against the mean of all registers (run 033). At both levels registers
under 22 ps of setup slack at SS in the routed ECO take a clock buffer of
their own where their own paths and their hold at FF leave room (run 034),
and hold on guarded nets is repaired to 8 ps. The
derivative's sign-off configuration is ``signoff/genipap_aqm_sq.toml``
with its design file ``designs/genipap_aqm_sq.json``.

13. Release 3.1
===============

Release 3.1 adds the status bit COMMIT_DONE and its interrupt enable at
both levels, made in the metal layers of release 3.0's layout after
tape-out. Ports, pins, pin order, outline, clocks, modes, port budgets,
targets and every other register are those of release 3.0, and so are the
records and offsets. Release 3.0 (commit cfe0b84) stays as it is and is
still built. Release 3.1 at each level is the patched layout of that
level's release 3.0, signed off by the configurations ``genipap_aqm_eco``
and ``genipap_aqm_sq_eco``. Release 3.2 (section 14) carries the function
in all layers, so no layout built from later commits takes the patch. The
patch's scripts, settings, patches and sign-off configurations stay in the
tree, and the build targets that this section names run at commit
b075d05.

13.1 Function
-------------

Up to release 3.0 a driver learns that its commit was taken (section 6.5)
only by polling CONTROL bit 0. In release 3.1 STATUS bit 3, COMMIT_DONE,
sets in the ``clk`` cycle in which CONTROL bit 0 falls, and IRQ_ENABLE bit
3 puts it on ``irq``. The bit follows the fall of the pending commit, not
the copy itself. A commit written in the cycle of a copy stays pending,
and a bit set by that copy would let the driver start on the next frame's
settings while the commit still waits, so that the next frame start could
copy them half written (design review E1). A core reset
holds the commit pending and takes no copy, so the bit does not set in a
core reset cycle (design review E6). The exact rule, the requests that
meet it and the bit in each reset are given in the interface description
(Genipap-AQM interface, sections 3.1, 4 and 6).

The registers that change are given in the following table.

==============  =======  ===========================  ================================
Register        Address  Release 3.0                  Release 3.1
==============  =======  ===========================  ================================
ID              0x000    0x4151_4D02                  0x4151_4D03
STATUS          0x018    bits 2:0, bit 3 reads 0      bit 3 COMMIT_DONE, sticky, RW1C,
                                                      cleared by the register reset
IRQ_ENABLE      0x01C    bits 2:0                     bits 3:0, reset 0
==============  =======  ===========================  ================================

13.2 Base and sources
---------------------

Release 3.0 is taken as taped out at both levels. Every cell stays in
place, and the change is made in the metal layers alone on release 3.0's
own spare cells (section 8.4). Each cluster holds the logic kinds INV,
BUF, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2 and XNOR2, tie
cells and four spare flip-flops behind a spare clock gate on ``clk``. The
clusters beside the ``clk_axil`` registers hold a second gate with
flip-flops on ``clk_axil``.

The RTL and testbench changes are kept as patches (``eco/rtl.patch`` and
``eco/tb.patch``), which make applies to a copy in ``build/patched``. The
patch's own settings are in ``eco/settings.tcl``. No file that release
3.0's stages read is edited, so ``make signoff LEVEL=genipap_aqm`` and
``LEVEL=genipap_aqm_sq`` still rebuild release 3.0. The testbench patch
adds the COMMIT_DONE checks to the ``registers`` run and changes each
expected STATUS and IRQ_ENABLE value that now reads bit 3 set. No test is
dropped or loosened (design review E2).

The base of each patched level is release 3.0's layout, built from commit
cfe0b84 into a folder of its own by ``make release-3.0`` (for example
``make release-3.0 LEVEL=genipap_aqm_eco``). The target fails unless the
rebuilt final DEF equals release 3.0's by checksum. This layout is both
the start of the patch and the start of the sign-off's frozen check
(design review E4). A patched level is named with ``LEVEL`` and builds
in ``build/<level>``. The patched levels are given in the following
table.

======================  ==================  ===================================
Patched level           Base                Sign-off configuration
======================  ==================  ===================================
``genipap_aqm_eco``     ``genipap_aqm``     ``signoff/genipap_aqm_eco.toml``
``genipap_aqm_sq_eco``  ``genipap_aqm_sq``  ``signoff/genipap_aqm_sq_eco.toml``
======================  ==================  ===================================

13.3 Reference netlist
----------------------

The patch is rectified against a reference netlist, which is release
3.0's synthesized netlist of the level with the register unit
``u_registers`` replaced. The replacement comes from a synthesis of the
patched RTL in which that unit alone is built, behind the ports of its
text. Every other unit is release 3.0's netlist, so no unchanged unit is
rebuilt differently, as the intra unit's adders were in release 1.3
(design review E3). The base nets that fed the old unit are matched to the
new unit's ports by function: a match found by simulation is taken only
where SAT proves the two nets equal. Each register of the unit that the
base has too keeps the base's instance name, which the layout keeps, so
that the sign-off's equivalence pairs it by name (design review E8). A
script checks by simulation that every register, macro input and output
of the result equals the patched synthesis.

13.4 Patch
----------

The registers whose next state changes, and the new ones, are given in
the following table. All of them lie in ``u_registers``.

===============================  ============  ====================================
Register                         Clock         Change
===============================  ============  ====================================
``irq_register``                 ``clk_axil``  next state also set by STATUS bit 3
                                               with IRQ_ENABLE bit 3
``u_slave/rdata``, bits 0 and 3  ``clk_axil``  bit 0 of the new ID, bit 3 of STATUS
                                               and IRQ_ENABLE
``status[3]``                    ``clk``       new, COMMIT_DONE
``irq_enable_register[3]``       ``clk_axil``  new, IRQ_ENABLE bit 3
``clear_request[3]``             ``clk_axil``  new, clear request of STATUS bit 3
===============================  ============  ====================================

Each of them takes a patch output that is a table over the fewest layout
nets that determine it, at most 10. The nets are found by simulation, and
every table is proved equal to the reference by SAT. The prover's
counterexamples are added to the simulation patterns until the proof
holds.

The patch is mapped by synthesis onto the spare kinds, and each cell is
put on the free spare of its kind that needs the least wire. The new
register on ``clk`` takes a spare flip-flop behind a ``clk`` gate, and
those on ``clk_axil`` take spare flip-flops behind a ``clk_axil`` gate. A
base net with less than 40 ps of setup slack at SS feeds the patch through
a spare buffer beside its driver, so that the patch's wire does not load
it. Release 3.0's ``shadow_load`` net, for example, reaches the shadow
registers' clock gate with about 22 ps.

Outputs that take over a base register's data pin take their spares
first. The derivative also places by timing (``eco/settings.tcl``): its
new registers take the spare flip-flops nearest the driver of the latest
base net that their data reads, and the nets of each output's latest
chain, from its latest input through the cell inputs that arrive last,
weigh eight times more than the other nets in the choice of spares.
``genipap_aqm`` keeps the placement of its signed-off patch.

Each output's table is split on its latest input by the base's arrival,
which then passes one gate, and the patch is mapped for speed from those
arrivals. The derivative's patch takes two more steps, since the patch's
own loads can make a base net later than the base's arrivals say. Inputs
that arrive within 150 ps of an output's latest input count as latest,
and two or more of them leave the table whole for the mapping. An
output's latest net whose only loads are the register pins that the
output takes over is read at its driver's inputs, so that the patch
takes that gate's logic in; the base gate is left in place without
loads. Both steps are off at ``genipap_aqm``, whose patch, mapping
constraints and plan were compared byte for byte with those made before
the steps were written, and are equal.

13.5 Trial and routing
----------------------

Before routing, setup is timed at SS and hold at FF, each in a session of
its own, with the base's untouched nets on their extracted wires and the
nets that the patch touches on placement estimates from the extraction
rules (``make patch-trial``). On ``genipap_aqm``'s signed-off patch the
trial reads 15.1 ps below the sign-off (+5.3 against +20.4 ps, run 039).
The patch is therefore routed only where the trial shows the 15 ps setup
goal less that offset, -0.1 ps, and no hold slack below 0. The offset is
not a bound: on the derivative's fourth patch the trial read COMMIT_DONE's
path 21.6 ps above the router's own timing, and on its sixth, which is
its release 3.1, 11.8 ps below it (run record 038).

Every net that the patch does not touch is held under ``dont_touch``,
which the router neither reroutes nor moves. The touched nets are routed
again. They are the patch's own nets, the base nets that it reads or takes
pins from, and the tie nets of the spares it uses. A script then compares
the patched DEF with the base's and fails if any other net, supply net or
component differs.

13.6 Sign-off
-------------

Each patched level has its own sign-off configuration, which includes the
level's locked limits and release 3.0's goals. Its frozen table keeps the
base layers, ports, pins, pin order and outline of the taped-out base,
and leaves the supply layers M8 and M9 and the vias V7 and V8 untouched.
Equivalence is proved against the reference netlist of section 13.3, and
the rtl check compares the patched layout with the patched RTL. The goals
are given in the following table.

===========================  ======================  ======================
Goal                         ``genipap_aqm_eco``     ``genipap_aqm_sq_eco``
===========================  ======================  ======================
Setup slack at SS, ``func``  at least +15 ps         at least +15 ps
Power on the workload        at most 33.0 mW         at most 33.0 mW
Standard-cell area           at most 7,385 um2       at most 7,600 um2
Throughput                   at least 4.78 Gpixel/s  at least 4.78 Gpixel/s
Record latency               at most 17 cycles       at most 17 cycles
Die area                     31,230 to 31,240 um2    29,630 to 29,640 um2
===========================  ======================  ======================

The measured figures of each level are given in the run records of
release 3.1.

13.7 Missed targets
-------------------

A level whose patch misses a target after three attempts, each different
and each with a stated reason, stays open in the sign-off's pending list
(``signoff/pending``) with its best figure and the cause. Its release
3.1 is then the best patched routed database. A build in all layers is
not part of release 3.1, because it would change the base masks (design
review E5).

``genipap_aqm`` meets every target (run 039). The derivative meets every
target at its sixth attempt (run 042) and stays open on one undecided
point of its equivalence (section 13.6 and ``signoff/pending``); its
first five attempts missed setup,
since COMMIT_DONE's data reads CONTROL bit 0's terms and the register
reset term, which lie on one base chain that the patch's branches made
later, and read data bit 0's base path kept about 29 ps for the patch's
OR. The figures and the attempts are given in the
run records of release 3.1.

14. Release 3.2
===============

Release 3.2 builds both levels in all layers from RTL that carries the
commit interrupt of release 3.1 (section 13.1) and two mends of the
shadow copy and commit logic of releases 3.0 and 3.1. Ports, pins, pin
order, outline, clocks, modes, port budgets, targets, the register map
and the ID (0x4151_4D03) are those of release 3.1.

14.1 Mends
----------

The two mends are given in the following table. Each is checked by
commit checks at the end of a testbench run, which fail without it, and each mend taken out is a patch in
``tests/faults`` that the sign-off's ``faults`` check requires the
testbench to catch.

==================  ==================================  ==================================  ================
Unit                Releases 3.0 and 3.1                Release 3.2                         Testbench run
==================  ==================================  ==================================  ================
``u_pixel_input``   The copy was decided in every       The copy is decided at the          ``settings``
                    cycle in which a frame's first      handshake of the first beat and
                    beat waited in the skid register,   kept with it (``copy_wanted``). A
                    so a commit written while the beat  commit written later stays pending
                    waited for a record entry, a map    for the next frame (section 6.5).
                    entry or the last-block rule was
                    taken by that frame.
``u_registers``     The write strobe towards ``clk``    The strobe is masked from the       ``axil_reset``
                    was masked from the edge at which   third ``clk`` edge of the register
                    the register reset asserts, so a    reset to its end (``reset_age``).
                    CONTROL or STATUS write that the    The register domain's first edge
                    port accepted at that edge or at    in reset comes three or four
                    one of the next two ``clk`` edges   ``clk`` edges after the reset
                    was lost.                           asserts, and the mask still covers
                                                        it and the unknown flags after
                                                        power-on.
==================  ==================================  ==================================  ================

14.2 Layout
-----------

Each level is built by the flow of sections 11 and 12 on its own
floorplan, outline, macro places, pins and pin order, and ``genipap_aqm``
is still checked against release 1.0's boundary by the sign-off's
``frozen`` check. The flow differs from release 3.0's in two points.
Recovery keeps 20 ps through every swapped cell where the design starts
below that floor (section 11.5), because the flow reads the stream port
budgets up to 26 ps worse than the sign-off, and a floor lowered to a
port path's figure let every register path fall to it. Useful skew and
the 8 ps hold margin on guarded nets apply at both levels (section 12.6).
The measured figures are given in the run record of release 3.2.

