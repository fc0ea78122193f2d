.. ============================================================================
.. integration.rst                     Notes for chip integration
.. ============================================================================

===============================
Genipap-AQM integration notes
===============================

1. Macro
========

Genipap-AQM is delivered as one hard macro, ``genipap_aqm``, of
140.400 x 222.480 um, to be placed four times, once beside each encoder
core. The copies share nothing. The macro routes its signals and clock on
M2 to M7, with M1 used only inside the cells and for the rails, and its
supply straps on M8 and M9. Its supply pins VDD and VSS
are M9 straps (12 and 13 shapes), and the chip grid connects to them from
above. Chip routing must keep M1 to M7 off the whole macro outline, and it
may cross the macro on M8 and M9 only where it leaves the macro's own
straps and their spacing free. The figures below are those of release 1.1
and come from the whole sign-off of run 012 unless another run is named.
Sections 10 to 14 give what changed in each later release, and section 14
the figures of release 2.0, the 1.2 GHz grade.

2. Pins
=======

Every signal pin is on the die edge, on M4 for the east and west edges and
on M5 for the south edge. No pin is on the north edge. The following table
gives the pin centres by interface, in um from the lower left corner of
the die.

==============================================  =====  =====  ======================
Pins                                            Edge   Layer  Position
==============================================  =====  =====  ======================
``s_axis_pix_tdata[79:0]``                      west   M4     y = 98.988 to 118.188
``s_axis_pix_tuser``, ``s_axis_pix_tlast``      west   M4     y = 96.588 and 96.684
``s_axis_pix_tvalid``, ``s_axis_pix_tready``    west   M4     y = 52.908 and 52.524
``m_axis_qp_tdata[31:0]``                       east   M4     y = 28.524 to 40.716
``m_axis_qp_tlast``, ``tready``, ``tvalid``     east   M4     y = 41.964 to 42.732
``m_axis_rec_tdata[63:0]``                      east   M4     y = 43.020 to 49.356
``m_axis_rec_tlast``, ``tready``, ``tvalid``    east   M4     y = 47.148 to 48.684
``clk``                                         south  M5     x = 70.188
``rst_n``, ``axil_rst_n``                       south  M5     x = 116.172 and 78.156
``s_axil_*`` and ``irq``                        south  M5     x = 4.332 to 134.604
``s_axil_aclk``                                 south  M5     x = 87.852
``scan_en``                                     south  M5     x = 21.132
``scan_in[7:0]``                                south  M5     x = 135.372 to 136.044
``scan_out[7:0]``                               south  M5     x = 55.404 to 90.924
==============================================  =====  =====  ======================

The pixel pins face the fetch unit and the stream pins rate control. The
address and data bits of the register port are spread along the south
edge next to the registers that use them, so a chip route should reach
that edge as a bus rather than through one point.

3. Clocks
=========

The macro takes one clock, ``clk`` at 1.2 GHz in release 2.0 (1.0 GHz in
release 1.4), and makes the register clock ``clk_axil`` at half that rate
inside. The chip's register master must clock
its side of the AXI4-Lite port with the forwarded ``s_axil_aclk`` output,
never with a divided clock of its own, because the phase of the macro's
divider is not known outside it.

The insertion delay from the ``clk`` pin is given in the following table,
as measured by ``make clock-tree`` at SS with extracted wires. It counts
from the pin, so the chip's driver is not in it.

================  =====  =========  ==========
Clock             Sinks  Insertion  Skew
================  =====  =========  ==========
``clk``           7,295  177.7 ps   38.6 ps
``clk_axil``      102    166.8 ps   2.2 ps
================  =====  =========  ==========

The sign-off's mean clock latency of ``clk`` at SS is 208.7 ps
and is larger, because it is counted from an ideal edge through the
modelled driver of the ``clk`` port. The port budgets below count from
that mean arrival. The chip must balance the macro's clock pin against the
encoder core and DMA that share the streams, taking the insertion above as
the macro's part.

4. Port budgets and timing views
================================

The outside delay each port may use on each side is given in the
following table. Budgets count from the mean clock arrival at the macro's
registers. The register port counts from ``s_axil_aclk`` at its pin.

=====================  ===============  ==========================
Interface              Clock            Budget each way
=====================  ===============  ==========================
Pixel input            ``clk``          400 ps
Records and offsets    ``clk``          550 ps
Register port, irq     ``s_axil_aclk``  1,000 ps
Scan                   ``clk``          1,000 ps, shift mode only
=====================  ===============  ==========================

The SS and FF Liberty models carry the macro's port arcs without the
sign-off derates (0.95 early, 1.05 late), so the chip must apply the same
derates to the macro. Their arcs equal the routed database's port timing
within 5 ps (``make views-arcs``), with one exception. The register-port
outputs ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are launched both from
``clk`` registers and from ``clk_axil`` registers, and the model holds
only the ``clk`` launch. Its late clock-to-output is up to 9.1 ps short at
SS (``s_axil_arready``), and its early clock-to-output up to 18.2 ps long
at FF (``s_axil_rvalid``). Chip timing must add these as margins on those
outputs. In release 1.1 six input check arcs of the SS model lie further
from the database than the 5 ps of the comparison, all of them on the
safe side: the setup arcs of ``s_axil_awaddr[9:6]`` (fall) and
``s_axil_wstrb[0]`` (rise) ask 11.2 ps more than the routed paths need,
and the hold arc of ``m_axis_qp_tready`` (rise) 5.7 ps more. The model
writer counts more delay than the routed database's delay calculation for
two inputs of one gate that carry one signal and switch together, here on
the write-enable multiplexer of a register-file register (section 9).
Every register-port arc is relative to ``clk``, so the chip must also
model ``s_axil_aclk`` as a clock generated from ``clk`` (edges 1, 2 and 5)
with a two-cycle path, as the block's constraints do.

5. Resets and power-on
======================

``rst_n`` resets the core domain (the whole pipeline, the map and the
streams) and ``axil_rst_n`` the register domain (the register file and
the AXI4-Lite port). Both are active low and asynchronous at the pin, and
each passes a two-flop synchronizer on ``clk`` inside, so they may be
asserted and released at any time. Their effect at the ports is given in
the interface description. At power-on both must be asserted together for at
least 8 ``clk`` cycles with ``clk`` running. While both are held,
``s_axil_aclk`` stops low, and it restarts at half the ``clk`` rate after
the release. The reset inputs are bounded at one ``clk`` period from the
pin to the synchronizer.

6. Test
=======

The macro has full scan with 8 chains between ``scan_in[i]`` and
``scan_out[i]``, of 923 or 924 flip-flops each, shifted on ``clk`` at up to
100 MHz with ``scan_en`` high and both resets inactive. ``scan_en`` also
opens every clock gate. Chains 3 and 7 do not invert and the others do, as
the chain file of the build gives (``build/pnr/scan_chains.txt``). The 108
spare flip-flops are on the chains, each group of four behind its spare
gate.

Five flip-flops are on no chain: the four reset synchronizer flip-flops,
which are set from ``rst_n`` and ``axil_rst_n`` in test, and one register
copy of ``u_normalize/strength_latched`` made by the layout flow. A copy shares every input
of its original, ``SI`` and ``SE`` included, so it holds its original's
value after every shift and capture, and its faults are observed through
the registers it drives. The scan shift simulation checks this in every
shift cycle. The order of the flip-flops within each chain changed in
releases 1.1 and 1.2, so test patterns must be generated again from the
chain file of the release build.

7. Power and IR drop
====================

The supply is one VDD and VSS. The specification allows 2% of static IR
drop on each rail inside the macro, measured from its M9 supply pins with
2 mW for each line buffer SRAM and 3 mW for each map SRAM. The chip grid's
own drop comes on top of that figure and must be budgeted at the chip.

The power figures are given in the following table. They are taken at SS
on the testbench's sustained workload at 4 Gpixel/s, and they rest on the
SRAMs' typical-only views and the specification's macro power, so they
are estimates.

=======================  ==============
Figure                   Value
=======================  ==============
Total power              27.4 mW
SRAM macros              15.0 mW
Standard cells           12.4 mW
Clock tree               2.1 mW
Leakage                  1.0 mW
Static IR drop, worst    0.41% (2.6 mV)
=======================  ==============

Four copies draw about 110 mW at full rate. The drop was computed with the
supply fed over the macro's M9 pins, so the chip must hold its own drop to
those pins within the rest of its budget.

8. Views
========

Nothing built is kept in the repository. ``make gds views`` builds every
view from a checkout into ``build/`` (about 6 minutes on 4 threads), and
``make views-check views-arcs`` reads them back and compares the models
with the routed database. The views are listed in the following table.

==============  ========================================  ==================================
View            File                                      Read back with
==============  ========================================  ==================================
Layout          ``build/pnr/final.gds``                   the sign-off's DRC and LVS
Abstract        ``build/views/genipap_aqm.lef``           OpenROAD, with the technology LEF
Timing, SS      ``build/views/genipap_aqm_ss.lib``        OpenSTA
Timing, FF      ``build/views/genipap_aqm_ff.lib``        OpenSTA
Gate netlist    ``build/views/genipap_aqm.v``             OpenSTA, linked against the cell
                                                          and SRAM libraries
Power netlist   ``build/views/genipap_aqm_power.v``       not read back
Parasitics      ``build/views/genipap_aqm_ss.spef`` and   OpenSTA, with the gate netlist
                ``genipap_aqm_ff.spef``
Constraints     ``build/views/genipap_aqm_func.sdc`` and  OpenSTA, on the gate netlist
                ``genipap_aqm_shift.sdc``
==============  ========================================  ==================================

The constraint files are written by the timer from the routed database,
stand alone, and name no file outside the repository. Each timing model is
written in a session with only its own corner loaded, from constraints
without a driving cell on the clock port, so that the fast model carries
the fast clock-to-output delays. The stage slack table and the register
clone record are in ``doc/records``.

The abstract blocks M1 to M7 over the whole macro. Each of these layers
holds one obstruction of exactly the outline, which keeps chip routing off
them as section 1 requires and leaves no gap between the macro's own
wires. The chip can route over the macro on M8 and M9 only, between the
supply straps, which the abstract keeps as obstructions. The layers of the
abstract are given in the following table.

==========  ================================  =================================
Layer       Obstructions                      Pin shapes
==========  ================================  =================================
M1 to M3    one, the whole outline            none
M4          one, the whole outline            186 signal, west and east edges
M5          one, the whole outline            128 signal, south edge
M6, M7      one, the whole outline            none
M8          41 supply straps                  none
M9          25 supply straps                  ``VDD`` 12, ``VSS`` 13
==========  ================================  =================================

The threshold implant layers, whose shapes follow the cells of a
placement and mean nothing to the chip's router, are left out. Every signal pin
shape is 0.084 um deep and touches the outline, so the chip router reaches
it from outside the macro on the pin's own layer although the cover
overlaps it. ``make views-check`` fails on a cover layer without its
obstruction and on a signal pin shape inside the outline, and ``make
views-access`` routes one pin on each edge from a small parent. A metal-only
change moves only wires under the cover, and so does a new placement
inside the same boundary, so either leaves the abstract as it is. ``make
views-lef`` compares it with the abstract written the same way from
release 1.2's database, and release 1.4's equals it.

9. Not checked
==============

The following was not checked for the macro.

* Timing, power and IR drop through the SRAMs rest on their typical-only
  views, so they are estimates.
* The sign-off's DRC deck ran on 69 of the die's 345 windows. The router's
  own check covered the whole die.
* The chip's flat timing across the four instances was not run. Hold
  keeps at least 8.1 ps at FF in ``func`` and 6.0 ps in ``shift`` (from
  ``scan_in[1]``), over the 4 to 6 ps that flat timing can lose against a
  block's own, but with less room than release 1.0's 14.4 ps.
* Six input check arcs of the SS model differ from the routed paths by
  5.7 to 11.2 ps (section 4). The model is the more pessimistic in each,
  from its treatment of gate inputs that switch together. ``make
  views-arcs`` has no explanation for this and fails at SS in release
  1.1; it passes at FF.
* The power netlist was not read back, and the falling edge of
  ``s_axil_aclk`` was not compared with the models.

10. Changes from release 1.0
============================

Release 1.1 replaces release 1.0 in the chip as it stands. The following
table gives what changed for the integrator, release 1.0 from run 009 and
release 1.1 from run 012.

===========================  =====================  =====================
Item                         Release 1.0            Release 1.1
===========================  =====================  =====================
Outline, pins, pin order     as built               unchanged (sign-off
                                                    ``frozen`` check)
Function at the ports        as specified           unchanged (proved
                                                    equal, ``scan_en``
                                                    low)
Power on the workload        44.5 mW                27.0 mW
Standard-cell power          13.6 mW                12.0 mW
``clk`` insertion, skew      167.3 ps, 46.6 ps      177.1 ps, 39.4 ps
``clk_axil`` insertion       144.2 ps               158.6 ps
Mean latency of ``clk``      199.3 ps               217.6 ps
Setup slack at SS            +35.1 ps               +22.9 ps
Hold slack at FF             +14.4 ps               +8.1 ps ``func``,
                                                    +6.0 ps ``shift``
Chains, flip-flops off them  8, 5                   8, 6 (flip-flop order
                                                    changed)
Static IR drop               0.63%                  0.40%
===========================  =====================  =====================

The port budgets are unchanged and still count from the mean clock arrival
at the macro's registers, which now lies 18.3 ps later at SS, so the
chip's tree must balance the macro's clock pin for the new insertion. The
SRAMs are clocked through a clock gate each, opened by the SRAM's own chip
enable, which changes nothing at the macro's pins. The timing views, the
abstract and the chain file must be taken again from the release 1.1
build.

11. Changes from release 1.1
============================

Release 1.2 replaces release 1.1 in the chip as it stands. It keeps the
function, ports, pin shapes, pin order and outline, and adds 660 spare
cells in 25 clusters, so that a later change can be made in the metal
layers alone (specification, section 8.4). The following table gives what
changed for the integrator, release 1.1 from run 013 and release 1.2 from
run 015.

===========================  =====================  =====================
Item                         Release 1.1            Release 1.2
===========================  =====================  =====================
Outline, pins, pin order     release 1.0's          unchanged (sign-off
                                                    ``frozen`` check)
Function at the ports        as specified           unchanged
Power on the workload        27.0 mW                27.4 mW, 0.16 mW of
                                                    it in the spares
Standard-cell area           6,535.8 um2            6,683.2 um2
``clk`` insertion, skew      177.1 ps, 39.4 ps      177.7 ps, 38.6 ps
Mean latency of ``clk``      217.6 ps               208.7 ps
Setup slack at SS            +22.9 ps               +23.6 ps
Hold slack at FF             +6.0 ps                +12.2 ps
Chains, flip-flops on them   8, 7,278               8, 7,386 with 108
                                                    spares
Static IR drop               0.40%                  0.41%
===========================  =====================  =====================

The port budgets are unchanged and count from the mean clock arrival at
the macro's registers, which now lies 8.9 ps earlier at SS. The timing
views, the abstract and the chain file must be taken again from the
release 1.2 build.

12. Changes from release 1.2
============================

Release 1.3 is release 1.2's layout with a functional change made in the
metal layers alone, on the spare cells of release 1.2. The register port
gains the field CLIP in STRENGTH bits 11:8 (reset 12, taken at the shadow
copy with the strength), the QP offsets are clipped to plus and minus CLIP
instead of a fixed 12, and the ID register reads 0x4151_4D02. With CLIP at
its reset value every record and offset is that of release 1.2. The
register map and the offset rule are given in the interface
specification, section 3, and the patch in its record
(``doc/records/eco_patch.rst``).

Every cell of release 1.2 stays in its place, fill included, and so do the
ports, pin shapes, pin order and outline. The patch rewires 290 spare
cells and routes 463 nets on M1 to M7, and leaves M8, M9 and their vias as
they were. The following table gives what changed for the integrator.

=========================  =====================  ==========================
Item                       Release 1.2            Release 1.3
=========================  =====================  ==========================
ID register                0x4151_4D01            0x4151_4D02
STRENGTH bits 11:8         read 0                 CLIP, reset 12
Offset clip                plus and minus 12      plus and minus CLIP
Base layers                as built               unchanged
Abstract (LEF)             as built               pins and size unchanged,
                                                  obstructions on M3 to M7
                                                  changed
Setup slack at SS          +23.6 ps               missed, see below
=========================  =====================  ==========================

The patch does not meet the clock. Its longest path, from the product
registers of the normalization unit through the patch to the offset FIFO,
misses setup by about 1.2 ns at SS, so release 1.3 is not signed off at
1.0 GHz and stands open (``signoff/pending``). The timing models of the
release carry that path, and a parent must not take them as closed. The
abstract's obstructions on M3 to M7 follow the patch's wires, so a parent
that routes over the macro on those layers must use the release 1.3
abstract. The scan chains and their order are those of release 1.2. The
twelve spare flip-flops that hold the new registers shift in their places
on the chains.

13. Changes from release 1.3
============================

Release 1.4 has the function of release 1.3, with CLIP in STRENGTH bits
11:8, offsets clipped to plus and minus CLIP and the ID 0x4151_4D02, and
meets the clock. Release 1.3's patch on the spare cells missed setup, and
no patch of the change on release 1.2's spares met it either (specification,
section 8.5), so release 1.4 is built in all layers by release 1.2's flow.
Its cells are placed and routed anew, with release 1.2's spare field of 660
cells, none of them used. Ports, pin shapes, pin order and outline stay
those of release 1.0 (sign-off ``frozen``). The following table gives
what changed for the integrator, with release 1.4's figures from run 021.

=========================  ==========================  ==========================
Item                       Release 1.3                 Release 1.4
=========================  ==========================  ==========================
Function                   CLIP, ID 0x4151_4D02        unchanged
Base layers                release 1.2's               placed and routed anew
Spare cells                290 carry the patch         660, none used
Abstract (LEF)             obstructions follow the     M1 to M7 covered over the
                           macro's wires               outline (section 8)
Setup slack at SS          missed by 1,169 ps          +22.7 ps
Hold slack at FF           +12.1 ps                    +9.5 ps
Workload power             27.38 mW                    27.31 mW
Scan chains                release 1.2's order         stitched anew, 8 chains
=========================  ==========================  ==========================

A parent must take release 1.4's abstract, timing models and netlist
together, since the layout under the cover is new. The abstract equals the
one written the same way from release 1.2's database, so a parent that
already took the cover needs no change in its routing. A parent that
routed over the macro on M3 to M7 through the gaps of an earlier abstract
must move those wires to M8 or M9. The scan chains keep the ports and
their count, and the test program must take their new order from the
netlist.

14. Changes from release 1.4
============================

Release 2.0 is the 1.2 GHz grade of the macro. It has release 1.4's
function, register map and ID, and the ports, pin shapes, pin order and
outline of release 1.0 (sign-off ``frozen``), so it takes release 1.4's
slot in the parent as it stands. Release 1.4 stays the 1.0 GHz grade. The
following table gives what changed for the integrator, with release 2.0's
figures from sign-off run 028 and ``make clock-tree``.

=========================  ==========================  ==========================
Item                       Release 1.4                 Release 2.0
=========================  ==========================  ==========================
``clk``                    1,000 ps                    833 ps
``clk_axil``, and          2,000 ps                    1,666 ps
``s_axil_aclk``
Shift clock                10 ns                       10 ns
``clk`` insertion, skew    181.3 ps, 41.6 ps           183.1 ps, 38.5 ps
``clk_axil`` insertion     165.0 ps                    151.5 ps
Mean ``clk`` latency, SS   229.3 ps                    216.4 ps
Setup slack at SS          +22.7 ps                    +20.3 ps
Hold slack at FF           +9.5 ps                     +7.0 ps
Workload power             27.31 mW at 4.0 Gpixel/s    31.27 mW at 4.8 Gpixel/s
Static IR drop             0.36%                       0.51%
Scan chains                8                           8, stitched anew
=========================  ==========================  ==========================

The port budgets outside the macro are unchanged in picoseconds: 400 ps
each way on the west edge, 550 ps on the east edge and 1,000 ps on the
register port, counted from the mean clock arrival at the macro's
registers (section 4). The logic outside therefore keeps the times it had
with release 1.4, while the macro's own share of the period falls to 403
ps on the west edge, 253 ps on the east edge and 636 ps on the register
port. The reset inputs are bounded at 833 ps from the pin. The chip must
generate ``s_axil_aclk`` from ``clk`` with edges 1, 2 and 5, as before, at
the new period.

Three behaviours at the ports change by one cycle, and none changes a
record or an offset. A frame whose first beat finds a commit pending waits
two cycles for its shadow copy instead of one. ``frame_done``,
STATUS.FRAME_DONE and FRAME_COUNT follow a frame's last offset beat one
cycle later. A block admission after the record stream was held can come
one cycle later, because the record count takes a sent record one cycle
late. The stream handshakes are described in the specification, section
11.2.

The power is taken at SS on the testbench's workload at 1.2 GHz, with the
SRAMs at the specification's fixed estimate, so it is an estimate. The
standard cells draw 16.28 mW, of which 2.54 mW is the clock tree and 0.44
mW leakage at SS. The hand-off views are written at the new period: the SS
and FF Liberty models, the constraints of both modes, the netlist and the
SPEF. The abstract is unchanged in form, with M1 to M7 covered over the
outline. The parent must take release 2.0's abstract, timing models and
netlist together, and the test program must take the new chain order from
the netlist.
