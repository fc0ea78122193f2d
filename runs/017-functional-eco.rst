.. ============================================================================
.. 017-functional-eco.rst              Release 1.3 metal-only change, runs 017 to 019
.. ============================================================================

=====================================================
Runs 017 to 019: functional patch and release 1.3
=====================================================

1. Aim
======

Release 1.3 adds a programmable clip of the QP offsets: the field CLIP in
STRENGTH bits 11:8 (reset 12, taken at the shadow copy with the strength),
offsets clipped to plus and minus CLIP, and the ID revision 0x02. The
change is made in the metal layers alone, on the spare cells of release
1.2 (commit 897c6f7), whose base layers stay as they are. The sign-off
compares the layout with release 1.2's routed database (``frozen``: base
layers, ports, pins, pin order, outline, and the layers M8, M9, V7 and V8),
keeps the goals of release 1.2, and checks ``equiv`` and ``rtl`` against
the new RTL.

2. The patch
============

The layout stage ``function`` (specification, section 8.5) compares the
routed netlist of release 1.2 with the netlist synthesized from the new
RTL. Of the registers, 294 change their function: the 256 bits of the
offset FIFO, the 32 bits of its head, the read data bits 0, 1 and 8 to 11
of the register port, besides the 12 new registers. The patch takes the
new netlist's logic for 51 nets of the base, which take new drivers, and
for the data pins of 4 registers, cut where the base holds the same
function: 156 cells of the new netlist with 163 inputs from the base.
Synthesis maps it onto the spare kinds in 275 cells (one ``NAND2`` as an
``OAI21`` with an input tied), which go onto 275 spare cells, and the 12
new registers onto spare flip-flops behind three spare gates. The stage
makes 994 connection changes and routes 463 nets, with no router
violation. ``make eco-check`` proves the patched netlist against the new
one before routing: 1,093 registers and 144 outputs.

2.1 Bench changes
-----------------

The specification, the interface, the model and the bench took the field
first. The bench's new checks cover CLIP at 0, 1, 11, 12 and 15 with
offsets that reach and pass the limit, a write of CLIP during a frame that
takes effect only at the next commit, the read-back and the reset value.
The sign-off allows twelve bench runs, so they stand at the end of the
existing runs ``registers`` and ``settings``, after those runs' own
checks. The existing lines that changed, because the field changes what
they expect, are given in the following table, with their line in
``tb/genipap_aqm_tb.sv``. The bench writes STRENGTH as a whole word, so
the lines that write and read back a case's strength now carry its CLIP,
which is 12 in every case of release 1.2. No other existing line changed.

=====  =========================================  =========================================
Line   Release 1.2                                Release 1.3
=====  =========================================  =========================================
37     ``IdValue = 32'h4151_4D01``                ``IdValue = 32'h4151_4D02``
41     ``ResetStrength = 32'h0000_0040``          ``ResetStrength = 32'h0000_0C40``
729    settings compared over bits 55:0           settings compared over bits 59:0
850    STRENGTH written as ``{24'd0, [55:48]}``   STRENGTH written as ``{20'd0, [59:48]}``
857    STRENGTH expected as ``{24'd0, [55:48]}``  STRENGTH expected as ``{20'd0, [59:48]}``
922    STRENGTH written as ``{24'd0, [55:48]}``   STRENGTH written as ``{20'd0, [59:48]}``
       (frame start straddle)                     (frame start straddle)
1580   all-ones write reads ``32'h0000_0081``     all-ones write reads ``32'h0000_0F81``
1582   the same without strobes                   the same without strobes
=====  =========================================  =========================================

3. Timing of the patch
======================

The offset path, from the product registers of the normalization unit to
the offset FIFO and its head, closes with 43 ps at SS in release 1.2. The
patch puts the magnitude, its comparison with CLIP, the select and the
sign on that path again, in about eleven levels of x1 spare cells. Of the
475 logic spares, 149 lie within 20 um of the normalization unit's cells,
against the 275 that the patch needs, so 149 of its cells stand more than
30 um, and up to 129 um, from the unit. Three different assignments were
tried on the same patch, each judged on the stage's own timing with
extracted wires, one corner a session. The following table gives them.

===  ===============================================  ============  ============
Try  Assignment                                       Setup at SS   Setup at FF
===  ===============================================  ============  ============
1    mapped for area (the speed mapping needs one     -2,268.9 ps   -626.1 ps
     more NAND2 than is free), each cell on the
     spare of its kind nearest the place its nets
     pull it to, the scarcest kinds first
2    as 1, each cell from the inputs on on the free   -1,119.3 ps   -15.4 ps
     spare that needs the least wire to its
     neighbours, then moves and swaps
3    mapped for speed, a short kind taking a larger   -1,085.2 ps   -26.2 ps
     kind with an input tied, placed as 2
===  ===============================================  ============  ============

Try 1 strung the cells of one path over clusters up to 150 um apart, at
150 to 300 ps a level. Try 2 kept each path's cells together and gained
1.15 ns. Try 3 mapped for speed, which needs one NAND2 more than the
spares hold, and gained 34 ps more. Each try still passes through clusters
far from the normalization unit, since its own four clusters run out of
cells. A fourth variant put the far loads of 49 nets behind spare buffers
beside their drivers: it lost 200 ps and kept the slew misses, since the
buffers drive the same long wires, and it is off (``eco_buffer_reach``).

Sign-off run 017 timed try 3 at -1,076.7 ps at SS. The release keeps try
3 with one change that the sign-off's ``electrical`` check asked for: the
patch reads register port inputs behind their port buffers, not at the
pins, which costs a buffer level (-1,207.2 ps at SS in the stage's
timing). The worst path of the release reads::

    startpoint u_normalize/product[1][24]$_DFF_P_ (QN)
    ... 8 cells of the base ...
    ... 11 spare cells in clusters r01c03, r07c01, r01c01, r02c01, r04c01, r05c01 ...
    endpoint   u_normalize/head_entry[9]$_DFFE_PP_ (D)

4. Runs
=======

The following table gives the sign-off runs of release 1.3, each on a
layout built from release 1.2's routed database.

===  ===============================================  ==================================
Run  Layout                                           Verdict
===  ===============================================  ==================================
017  try 3, the bench at 14 runs                      stopped in ``equiv`` after the other
                                                      checks: ``design`` (14 runs, at most
                                                      12), ``electrical`` (slew, and port
                                                      inputs read by patch cells with no
                                                      buffer), ``slack`` failed
018  try 3 with the port inputs read behind their     FAIL on ``rebuilt`` alone (records
     buffers, the bench folded back to 12 runs        committed after the run), open:
                                                      ``equiv``, ``slack``, ``electrical``,
                                                      ``goals``
019  release 1.3, a clean clone of commit df9c078     OPEN: 27 passed, open ``equiv``,
                                                      ``slack``, ``electrical``,
                                                      ``goals``
===  ===============================================  ==================================

Run 017 found the bench's two new runs over the sign-off's bar of twelve,
and nine register port inputs that fed patch cells directly. The CLIP
checks were folded into the ``registers`` and ``settings`` runs, after
their existing checks, and the patch now reads a port behind its input
buffer. Run 018 then failed only on the records, which were committed
after it, and left four checks open, each with a row in
``signoff/pending``::

    OPEN  equiv        5 of 6 items passed
            error registers: 87 of 7316 registers' next states are undecided:
            u_intra.u_source_modes.p09_column_sum[10], ... and 82 more
    fail setup/func/SS: -1.1689 ns (at least 0), u_normalize/product[3][24]$_DFF_P_/QN
         to u_normalize/fifo_entry[3][27]$_DFFE_PP_/D; 306 of 15013 endpoints miss
    fail slew/func/SS: 282 pins over; worst spare_r06c01_inv0/A 0.6045 ns (at most 0.32)

The undecided registers of ``equiv`` lie in ``u_intra``, whose RTL did not
change. The patched layout keeps release 1.2's netlist of that unit, and
the netlist synthesized from the new RTL, which the check compares it
with, builds the unit's adders otherwise, since flat synthesis reorders
the whole design after any change. The ``rtl`` check, which compares the
layout with the RTL itself, passed (7 of 7, 323 points on random cycles
as in release 1.2), and ``make eco-check`` proves every register of the
changed units and behind the patch. The pending row gives this with the
reason ``tool:``.

5. Results
==========

The following table compares release 1.2 (run 016) with release 1.3 (run
018).

==============================  ==================  =========================
Figure                          Release 1.2 (016)   Release 1.3 (018)
==============================  ==================  =========================
Cells added, removed, resized,  (base)              0, 0, 0, 0
moved against release 1.2
Nets routed again               (base)              476
Masks changed                   (base)              13 of 17 (M1 to M7, V1 to
                                                    V6)
Spares used                     0 of 660            290 (275 logic, 12 flops,
                                                    3 gates)
Setup slack at SS               +23.6 ps            -1,168.9 ps
Setup slack at FF               +202 ps             -70.7 ps
Hold slack, worst (FF)          +12.2 ps            +12.1 ps
Power on the workload           27.38 mW            27.38 mW
Wire length                     248,842 um          284,970 um
Slew over 320 ps at SS          0                   282 pins
Synthesized cells               37,435              37,320 (the new RTL)
==============================  ==================  =========================

Run 019 is release 1.3 from a clean clone of commit df9c078, built from an
empty build folder with ``make signoff SIGNOFF_FLAGS="-j 10"``, without
``--release``, since the release stands open. It built release 1.2 from
its commit, synthesized the new RTL, made and proved the patch, routed it,
wrote the views and records and ran the sign-off and the own checks, in
36 minutes. The records rebuilt equal to the committed ones, every
recorded figure equals run 018's, and the four open checks are those of
``signoff/pending``. The verdict and the own checks read::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN genipap_aqm (not signed off): 27 passed; open: equiv, slack,
    electrical, goals; not applicable: antenna, levels, faults
    checks: 9 passed, 0 failed

6. Misses and weaknesses
========================

* Setup misses by about 1.2 ns at SS on the offset path, with slew misses
  on the spare cells that drive long wires. Release 1.3 is not signed off
  at 1.0 GHz.
* ``make equiv-final`` ends without a proof on the patched netlist: its
  hints come from one synthesis run, while the patched netlist holds the
  base's logic beside the new RTL's. ``make eco-check`` and the sign-off's
  ``rtl`` check stand in for it.
* The abstract differs from release 1.2's in its obstructions on M3 to
  M7, where the patch's wires run (``make views-lef``).
* ``make views-arcs`` still fails at SS, on 2 input arcs against 6 in
  release 1.1, from the model writer's delay where two inputs of one gate
  switch together (run record 010, section 7). ``make views-check`` reads
  all four views back without a message.
* The spare record counts a spare gate as used once one of its flip-flops
  is, so a gate whose enable stays on its tie-high net, as the
  ``clk_axil`` gate of the CLIP register does, counts as used.
* Not checked: the patch's function in shift mode beyond the scan shift
  simulation, the SRAM figures (estimates), DRC outside the deck's 69 of
  345 windows, and flat timing at the chip.
