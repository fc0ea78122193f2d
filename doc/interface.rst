.. ============================================================================
.. interface.rst                       Genipap-AQM ports and registers
.. ============================================================================

=============================
Genipap-AQM interface
=============================

1. Ports
========

All ports are listed in the following table. Directions are seen from the
block. Budgets are the delay outside the block on each side of the port,
counted from the mean clock arrival at the registers, and for the register
interface from ``s_axil_aclk`` at its pin.

=====================  ===  =====  =====  ===============  ================
Port                   Dir  Width  Edge   Clock            Budget
=====================  ===  =====  =====  ===============  ================
``clk``                in   1      south  (clock)
``rst_n``              in   1      south  asynchronous
``axil_rst_n``         in   1      south  asynchronous
``s_axis_pix_tdata``   in   80     west   ``clk``          400 ps
``s_axis_pix_tvalid``  in   1      west   ``clk``          400 ps
``s_axis_pix_tready``  out  1      west   ``clk``          400 ps
``s_axis_pix_tlast``   in   1      west   ``clk``          400 ps
``s_axis_pix_tuser``   in   1      west   ``clk``          400 ps
``m_axis_rec_tdata``   out  64     east   ``clk``          550 ps
``m_axis_rec_tvalid``  out  1      east   ``clk``          550 ps
``m_axis_rec_tready``  in   1      east   ``clk``          550 ps
``m_axis_rec_tlast``   out  1      east   ``clk``          550 ps
``m_axis_qp_tdata``    out  32     east   ``clk``          550 ps
``m_axis_qp_tvalid``   out  1      east   ``clk``          550 ps
``m_axis_qp_tready``   in   1      east   ``clk``          550 ps
``m_axis_qp_tlast``    out  1      east   ``clk``          550 ps
``s_axil_aclk``        out  1      south  (forwarded)
``s_axil_awaddr``      in   12     south  ``s_axil_aclk``  1,000 ps
``s_axil_awvalid``     in   1      south  ``s_axil_aclk``  1,000 ps
``s_axil_awready``     out  1      south  ``s_axil_aclk``  1,000 ps
``s_axil_wdata``       in   32     south  ``s_axil_aclk``  1,000 ps
``s_axil_wstrb``       in   4      south  ``s_axil_aclk``  1,000 ps
``s_axil_wvalid``      in   1      south  ``s_axil_aclk``  1,000 ps
``s_axil_wready``      out  1      south  ``s_axil_aclk``  1,000 ps
``s_axil_bresp``       out  2      south  ``s_axil_aclk``  1,000 ps
``s_axil_bvalid``      out  1      south  ``s_axil_aclk``  1,000 ps
``s_axil_bready``      in   1      south  ``s_axil_aclk``  1,000 ps
``s_axil_araddr``      in   12     south  ``s_axil_aclk``  1,000 ps
``s_axil_arvalid``     in   1      south  ``s_axil_aclk``  1,000 ps
``s_axil_arready``     out  1      south  ``s_axil_aclk``  1,000 ps
``s_axil_rdata``       out  32     south  ``s_axil_aclk``  1,000 ps
``s_axil_rresp``       out  2      south  ``s_axil_aclk``  1,000 ps
``s_axil_rvalid``      out  1      south  ``s_axil_aclk``  1,000 ps
``s_axil_rready``      in   1      south  ``s_axil_aclk``  1,000 ps
``irq``                out  1      south  ``s_axil_aclk``  1,000 ps
``scan_en``            in   1      south  ``clk``          1,000 ps (shift)
``scan_in``            in   8      south  ``clk``          1,000 ps (shift)
``scan_out``           out  8      south  ``clk``          1,000 ps (shift)
=====================  ===  =====  =====  ===============  ================

The three streams follow AXI4-Stream and the register port AXI4-Lite. A
transfer completes at a rising edge of its clock where valid and ready are
both high. Once asserted, an output valid and its data stay unchanged
until the transfer completes, except when the domain enters reset.

2. Streams
==========

2.1 Pixel input
---------------

Beat order and data layout are given in the specification (section 3).
``s_axis_pix_tready`` may fall at any time, and the source may insert
idle cycles. Neither changes any result. ``tlast`` and ``tuser`` are
checked but do not frame the stream (section 5).

2.2 Block records
-----------------

One record a block, in input order, in the format of the specification
(section 6.1). ``m_axis_rec_tlast`` marks the last block of a frame. The
record latency is counted in rising ``clk`` edges from the edge that
completes the handshake of a block's last input beat to the first edge at
which ``m_axis_rec_tvalid`` is high with that block's record. It is at most
17 when ``m_axis_rec_tready`` was high for every earlier record.

2.3 QP offsets
--------------

After the last record of a frame, ``ceil(width x height / 4)`` beats of
offsets, the last with ``m_axis_qp_tlast``. Each offset is a signed 8-bit
value from -CLIP to +CLIP, where CLIP is the field of STRENGTH in force
for the frame (specification, section 5.6). A frame's offsets may still
be in progress while the next frame's records are sent. Holding
``m_axis_qp_tready`` low eventually stops the input (specification,
section 6.2), never drops an offset or a record.

3. Registers
============

The register port has a 12-bit byte address. Registers are 32 bits wide
at word addresses, and address bits 1:0 are ignored. Bits not listed read as 0 and ignore writes. Every
access gets the response OKAY. A read of an address not listed returns 0,
and a write to it has no effect. Byte strobes select the bytes written.

The registers of release 3.1 are given in the following table. Release 3.0
differs only in the ID, STATUS bit 3 and IRQ_ENABLE bit 3, as the table
notes.

================  ========  ======  ===============================================
Register          Address   Access  Content
================  ========  ======  ===============================================
ID                0x000     RO      0x4151_4D03 (0x4151_4D02 in release 3.0).
                                    Bits 7:0 are the revision.
CONTROL           0x004     RW      bit 0 COMMIT: write 1 to request a shadow copy
                                    at the next frame start. Reads 1 while a commit
                                    is pending. Writing 0 has no effect.
FRAME_SIZE        0x008     RW      bits 6:0 width in blocks, bits 22:16 height in
                                    blocks. Reset 120 x 68.
EDGE_WEIGHT       0x00C     RW      bits 7:0, Q0.8. Reset 0x40 (0.25).
RECIPROCAL        0x010     RW      bits 23:0, Q0.24. Reset 2,056 (1/8,160).
STRENGTH          0x014     RW      bits 7:0 strength, Q2.6. Reset 0x40 (1.0).
                                    bits 11:8 CLIP, the offset limit, 0 to 15.
                                    Reset 12.
STATUS            0x018     RW1C    bit 0 TLAST_ERROR, bit 1 TUSER_ERROR, bit 2
                                    FRAME_DONE (a frame's last offset beat was
                                    sent), bit 3 COMMIT_DONE (a commit was taken
                                    into the shadow copy, section 3.1). Sticky.
                                    Writing 1 clears a bit. Reset 0. Bit 3 reads
                                    0 in release 3.0.
IRQ_ENABLE        0x01C     RW      bits 3:0, one for each STATUS bit. Reset 0.
                                    Bits 2:0 only in release 3.0.
FRAME_COUNT       0x020     RO      frames whose offsets were all sent since the
                                    last core or register reset, modulo 2^16
================  ========  ======  ===============================================

A width or height of 0 is written as 1, and a value above 120 (width) or
68 (height) is written as that maximum. ``irq`` is high while any STATUS
bit is set together with its IRQ_ENABLE bit. It comes from a register on
``clk_axil``.

STATUS and FRAME_COUNT are kept on ``clk`` and read as levels, so an event
of one ``clk`` cycle is never lost. A write reaches ``clk`` logic as a
strobe of exactly one ``clk`` cycle.

3.1 Commit and COMMIT_DONE
--------------------------

FRAME_SIZE, EDGE_WEIGHT, RECIPROCAL and STRENGTH reach the engine only
through the shadow copy, which is taken at the first frame start after a
commit (specification, section 6.5). After a core reset, and after a
register reset that a pending commit outlives, a commit is pending that the
driver did not write. The driver writes no setting until CONTROL bit 0
reads 0, and clears COMMIT_DONE before step 1. A driver programs each frame
as follows:

1. Write the frame's settings.
2. Write 1 to CONTROL.COMMIT.
3. Wait for STATUS.COMMIT_DONE, either by ``irq`` with IRQ_ENABLE bit 3
   set or by polling STATUS.
4. Clear COMMIT_DONE by writing 1 to STATUS bit 3.
5. Program the next frame.

Polling CONTROL bit 0 until it reads 0 still works, and it is the only
way on release 3.0.

COMMIT_DONE sets in the ``clk`` cycle in which CONTROL bit 0 falls. That
is a cycle in which the shadow copy is taken (``shadow_load``), no new
commit arrives (``commit_strobe``) and the core domain is not in reset.
The RTL forms it from ``commit_pending``, which is CONTROL bit 0, and
``commit_pending_next``, its value after the edge::

    commit_pending_next = core_reset | commit_strobe | (commit_pending & ~shadow_load)
    commit_done         = commit_pending & ~commit_pending_next

Outside a core reset this equals ``shadow_load & ~commit_strobe``. A core
reset holds CONTROL at 1 and takes no copy (the copy registers take their
reset values), so the bit does not set in a core reset cycle even when
``shadow_load`` is high in it. The bit reads 1 from the ``clk`` edge at
which CONTROL bit 0 becomes 0, and with IRQ_ENABLE bit 3 set ``irq``
rises at the first ``clk_axil`` edge after it. It is sticky and cleared
by writing 1, as bits 0 to 2 are, and a set in the cycle of its clear
wins (section 4).

4. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given
in the following table.

=================================================  ==========================================
Case                                               Outcome
=================================================  ==========================================
Read and write pending in the same cycle           A write with AWVALID or WVALID high and
                                                   its response free (BVALID low or BREADY
                                                   high) is performed before a read that has
                                                   not yet had ARREADY high, and the read
                                                   returns the written value. A read that
                                                   already has ARREADY high, or one offered
                                                   while a write response is held, is
                                                   performed first.
Write of STATUS clearing a bit that sets again     The bit stays set.
in the same ``clk`` cycle
Write of CONTROL.COMMIT in the cycle that a        The copy is taken, and the commit stays
shadow copy is taken                               pending for the next frame.
COMMIT_DONE with a write of CONTROL.COMMIT in      COMMIT_DONE does not set, because CONTROL
the cycle that a shadow copy is taken              bit 0 stays 1. The next frame's copy sets
                                                   it.
Register write in the cycle that a shadow copy     The copy holds the value before the write.
is taken
Map write and normalization read on one bank       The write is performed, and the read is
in one cycle                                       repeated in the next cycle.
Line buffer read and write                         Never in the same cycle on one bank. The
                                                   reads for a block are made during the
                                                   block before it.
New frame while the previous one is normalized     Allowed. The new frame's map writes wait
                                                   word by word for the reads of the old one,
                                                   and its last block waits until the old
                                                   frame's last offset beat was sent.
=================================================  ==========================================

5. Protocol errors
==================

``tlast`` and ``tuser`` are compared with the engine's own position
counters. A mismatch sets the sticky STATUS bit, and the beat is processed
where the counters place it. Records and offsets still follow, computed
from the pixels as placed. A core reset brings the counters back to the
first beat of a frame.

6. Resets
=========

Each reset port passes through a two-flop synchronizer on ``clk``. The
synchronized reset is asserted from the second rising ``clk`` edge at which
its port is sampled low until the second rising edge at which it is sampled
high. For the register domain it stays asserted for a further 8 ``clk``
cycles.

The core domain is in reset at every ``clk`` edge that follows an edge at
which its synchronized reset was asserted. The register domain samples its
synchronized reset at each ``clk_axil`` edge and is in reset at every
``s_axil_aclk`` edge that follows an edge at which the sample was asserted.
A transfer that completes at the edge where a domain enters reset is lost
with the rest of the domain's state.

6.1 Core reset alone
--------------------

``s_axis_pix_tready``, ``m_axis_rec_tvalid`` and ``m_axis_qp_tvalid`` are
low from the first ``clk`` edge at which the core domain is in reset, so
no stream transfer completes at or after that edge until the reset ends.
Beats, records and offsets in flight are dropped, and the map contents are
lost. After the reset the engine expects the first beat of a frame, the
frame number restarts at 0 and a commit is pending (CONTROL reads 1).
Registers, STATUS and the AXI4-Lite port keep working, and ``clk_axil``
keeps running. In release 3.1 the first frame's copy therefore sets
COMMIT_DONE without a commit from the driver.

6.2 Register reset alone
------------------------

``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are low at every ``s_axil_aclk``
edge at which the register domain is in reset, and change only on
``clk_axil`` edges. An access in flight gets no response. Registers
return to their reset values, STATUS is cleared and ``irq`` falls. The
engine keeps processing with its shadow copy, and ``clk_axil`` keeps
running.

A pending commit belongs to the core domain and stays pending through a
register reset alone. Its copy sets COMMIT_DONE when it is taken after the
register reset has ended. On ``clk`` the register reset acts from the edge
at which its synchronized reset asserts until its 8-cycle extension ends.
A copy taken then takes the reset values and does not set COMMIT_DONE,
and STATUS and FRAME_COUNT are held at 0.

6.3 Both resets
---------------

When both synchronized resets have been asserted for three ``clk``
cycles, ``clk_axil`` and ``s_axil_aclk`` stop low. The register domain has
then sampled its reset at a ``clk_axil`` edge, and its readies, valids and
``irq`` stay low while the clocks are stopped (section 6.4). The clocks restart at half the ``clk`` rate when either domain leaves
reset (600 MHz in the 1.2 GHz grade), so the register master never sees a
clock faster than that. The register
domain is held in reset for 8 ``clk`` cycles after its reset ends, so it
receives at least three ``clk_axil`` edges in reset before its first
access.

6.4 Power-on
------------

Both resets must be asserted together with ``clk`` running for at least 8
cycles. Before that, register contents, ``clk_axil`` and the outputs are
unknown. From the cycle after ``clk_axil`` stops, the AXI4-Lite readies,
valids and ``irq`` are held low until the register domain has seen its first
``clk_axil`` edge in reset, because that domain may not have been clocked
before the stop.

7. Square derivative
====================

The square derivative ``genipap_aqm_sq`` has the ports, streams,
registers and resets of sections 1 to 6. For the same input and settings
it sends the same records and offsets. Its map holds sixteen logs to a
word (specification, section 12), which changes the point where the input
stops while the offset stream is held and the cycles of some offset beats.
The items at the ports are compared in the following table.

==================================  ==========================================
Item                                ``genipap_aqm_sq`` against ``genipap_aqm``
==================================  ==========================================
Ports, widths and budgets           equal
Register map, reset values and ID   equal, ID reads 0x4151_4D02 at both levels
                                    in release 3.0 and 0x4151_4D03 in release
                                    3.1
Resets and power-on                 equal
Record latency and throughput       equal, at most 17 cycles and one beat a
                                    cycle with both output streams ready
Records and offsets                 equal
Cycles of offset beats              may differ, see section 7.2
Input while offsets are held        stops earlier, see section 7.1
Scan chains                         lengths set by the derivative's own layout
==================================  ==========================================

7.1 Pixel input while offsets are held
--------------------------------------

Frame N is normalized while frame N+1 streams in. Each of the ``A =
ceil(width x height / 4)`` offset beats of frame N comes from one map read
request, and the normalization reads at most nine requests ahead of the
beats sent. Word ``W`` of the map holds blocks ``16W`` to ``16W + 15`` of
frame N+1, and a block is admitted only while the word of the next log may
be written, which needs frame N's requests ``4W`` to ``4W + 3`` read, or all
of its requests.

When ``m_axis_qp_tready`` is held low after ``R`` offset beats of frame N
and ``R + 9`` is less than ``A``, the input stops at word ``W = floor((R +
9) / 4)``, which is at least 2. Otherwise the map does not stop the input.
With ``m_axis_rec_tready`` high the rule is as follows:

* ``s_axis_pix_tready`` is low from the cycle after the handshake of the
  first beat of block ``16W + 1`` of frame N+1. That beat waits in the skid
  register.
* When the source leaves 18 or more cycles without a beat before block
  ``16W``, the input stops at the first beat of block ``16W`` instead.
* Word ``W`` is freed by offset beat ``4W - 6`` of frame N, counted from 0.
  ``s_axis_pix_tready`` rises at the fifth rising edge after the edge at
  which that beat is sent, so the next pixel beat can complete at the
  sixth.

The last block of frame N+1 still waits for frame N's last offset beat,
as on ``genipap_aqm``. The stops measured by the testbench (run ``large``,
frame N of 120 x 2 blocks) are given in the following table.

=====  =====  ============================  ============================
``R``  ``W``  ``genipap_aqm`` stops at      ``genipap_aqm_sq`` stops at
=====  =====  ============================  ============================
0      2      first beat of block 40        first beat of block 33
5      3      first beat of block 60        first beat of block 49
=====  =====  ============================  ============================

7.2 Offset beats
----------------

A map write delays a normalization read at both levels. The derivative
writes a word every sixteen blocks instead of every two, so the offsets of
a frame normalized while the next frame streams in can leave a few cycles
earlier. In a simulation of a 120 x 68 frame outside the testbench, with
both output streams ready, beats left up to 4 cycles earlier than on
``genipap_aqm``. Offsets must therefore be compared by beat, not by cycle.
