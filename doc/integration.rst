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
core. The copies share nothing. These notes describe release 2.0, the
1.2 GHz grade, built from commit 89a3f98. Its figures come from the
release sign-off, run 029, which equals run 028 in every recorded figure,
and a figure from another run or check names its source. Release 1.4
stays the 1.0 GHz grade, and section 10 gives where it differs. Release
3.0 (commit cfe0b84, run 036) holds ``genipap_aqm`` as release 2.0 and the
square derivative ``genipap_aqm_sq`` of section 11. Release 3.1 changes
both macros of release 3.0 in their metal layers to add a commit
interrupt (section 12). Release 3.2 rebuilds both macros in all layers
with that interrupt and two mends of the shadow copy and commit logic
(section 13). Its figures, in section 13.2, replace the layout figures of
the earlier sections for a parent that takes release 3.2.

Release 2.0 has the function, register map and ID of release 1.4, with
the offset clip in STRENGTH.CLIP and the ID 0x4151_4D02. Its ports, pin
shapes, pin order and outline are those of release 1.0, which the
sign-off's ``frozen`` check confirms (4 of 4 items), so the macro takes
the place of any earlier release in the parent as it stands. The main
figures of the release are given in the following table.

====================  ==========================================
Figure                Run 029
====================  ==========================================
Throughput            4.80 Gpixel/s
Record latency        17 cycles
Placed cells          46,309, with 660 spare cells, none used
Standard-cell area    7,142.3 um2
SLVT share            9.3% of the cells
Hold buffers          1,141
====================  ==========================================

The macro routes its signals and clock on M2 to M7, with M1 used only
inside the cells and for the rails, and its supply straps on M8 and M9.
Its supply pins VDD and VSS are M9 straps (12 and 13 shapes), and the chip
grid connects to them from above. Chip routing must keep M1 to M7 off the
whole macro outline, and it may cross the macro on M8 and M9 only where it
leaves the macro's own straps and their spacing free.

2. Pins
=======

Every signal pin is on the die edge, on M4 for the east and west edges and
on M5 for the south edge. No pin is on the north edge. The pins have not
moved since release 1.0. The following table gives the pin centres by
interface, in um from the lower left corner of the die.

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

The macro takes one clock, ``clk``, and makes the register clock
``clk_axil`` inside by passing every second ``clk`` cycle through a clock
gate. ``clk_axil`` leaves the macro as ``s_axil_aclk``. The periods are
given in the following table.

===============  ==========  ==================
Clock            Period      Period in shift
===============  ==========  ==================
``clk``          833 ps      10 ns (100 MHz)
``clk_axil``     1,666 ps    as ``clk``
``s_axil_aclk``  1,666 ps    as ``clk``
===============  ==========  ==================

The chip's register master must clock its side of the AXI4-Lite port with
the forwarded ``s_axil_aclk``, never with a divided clock of its own,
because the phase of the macro's divider is not known outside it.

The insertion delay at SS is given in the following table. It was measured
on run 028's routed database from an ideal edge at the ``clk`` pin to the
latest register clock pin of each clock, with the extracted wires, the 5%
late derate of the block's constraints and the modelled driver on the
``clk`` port (``BUFx2_ASAP7_75t_R``), by ``make clock-tree`` (run 032, on
the same layout).

============  =====  =========  ========
Clock         Sinks  Insertion  Skew
============  =====  =========  ========
``clk``       7,315  248.4 ps   27.6 ps
``clk_axil``  106    227.3 ps   1.9 ps
============  =====  =========  ========

Up to run 029 the check extracted the wires but did not read them back
into the timer, so it timed the tree on pin loads alone and reported
183.1 ps on ``clk``, 151.5 ps on ``clk_axil`` and 38.5 ps of skew, the
figures recorded for the release until then. Those are not the macro's
insertion and must not be used to balance the chip tree.

The worst setup paths of run 028 launch 230.0 to 243.0 ps after the
``clk`` edge (section 4). That launch arrival includes the port's modelled
driver and the late derate on the tree, as the insertion above does. On
the worst path the driver accounts for 16.2 ps (9.2 ps in the buffer
itself and 7.0 ps in the slower edge at the root buffer), the derate for
11.0 ps and the wires for 68.5 ps. The launch pins are not the latest
sinks, which lie at 248.4 ps. Each part was measured by timing the same
database again without the driver on ``clk``, without the derate and
without the wires.

The sign-off's mean clock latency of ``clk`` at SS, midway between the
early and late arrival and with the modelled driver, is 216.4 ps (run
028). The port budgets count from the register nearest that mean
(section 4). The timing models are written without a driver on ``clk``
and carry the tree as clock tree path arcs. In the SS model of run 028,
without derates and for an ideal input edge, these give 181.5 ps to the
earliest sink and 221.2 ps to the latest. The chip's own driver and edge
take the place of the modelled driver, and the chip must balance the
macro's clock pin against the encoder core and DMA that share the
streams, with these arcs as the macro's part.

4. Timing and port budgets
==========================

The slack of release 2.0 in the sign-off of run 029 is given in the
following table. The release goal for setup is at least +15 ps at SS.

==========  ============  ======  ===========
Check       Mode          Corner  Slack
==========  ============  ======  ===========
Setup       ``func``      SS      +20.3 ps
Setup       ``shift``     SS      +8,524 ps
Hold        both modes    SS      +26.4 ps
Hold        both modes    FF      +7.0 ps
==========  ============  ======  ===========

The worst path of each port group is given in the following table, from
the worst-path check on run 028's routed database, setup at SS and hold at
FF. That check extracts the wires itself and gives +17.6 ps on the worst
setup path, inside the normalization unit, where the sign-off gives
+20.3 ps.

=========================================  ============  ==========
Port group                                 Setup         Hold
=========================================  ============  ==========
Pixel inputs                               +39.1 ps      +13.5 ps
``s_axis_pix_tready``                      +35.5 ps      +49.3 ps
Stream readies                             +21.8 ps      +9.5 ps
Record and offset outputs                  +21.5 ps      +26.0 ps
Register port inputs                       +185.3 ps     +26.2 ps
Register port outputs and ``irq``          +320.3 ps     +34.7 ps
Scan inputs, ``shift``                     +8,763.2 ps   +15.5 ps
Scan outputs, ``shift``                    +8,617.0 ps   +80.6 ps
Resets, to the first synchronizer stage    +781.3 ps     not timed
=========================================  ============  ==========

Every one of the five worst setup paths of run 028 launches later than it
captures. The worst-path check gives the capture clock 32.7 to 39.5 ps
ahead of the launch clock, late launch against early capture, and 8.6 to
23.6 ps of that remain after the timer's clock reconvergence credit of
11.8 to 24.4 ps. The tree's spread therefore falls on the critical
cones, which is a point for the next closure.

The outside delay that each port may use on each side is given in the
following table. It is the same in picoseconds at both grades, so the
macro's share is the period less the outside budget and 30 ps of setup
uncertainty. Budgets on ``clk`` count from the mean clock arrival at the
macro's registers (section 3), and those of the register port from
``s_axil_aclk`` at its pin.

=============================  ===============  ==================  ========
Interface                      Clock            Outside, each way   Inside
=============================  ===============  ==================  ========
Pixel input, west edge         ``clk``          400 ps              403 ps
Records and offsets, east      ``clk``          550 ps              253 ps
Register port and ``irq``      ``s_axil_aclk``  1,000 ps            636 ps
Scan, ``shift`` only           ``clk``          1,000 ps            8,970 ps
=============================  ===============  ==================  ========

The SS and FF Liberty models carry the macro's port arcs without the
sign-off derates (0.95 early, 1.05 late), so the chip must apply the same
derates to the macro. Timed without the derates, the arcs of run 028's
views equal the routed database's port timing within 5 ps at both corners
(``make views-arcs``). The reset inputs are timed against ``clk`` in the
model, so their arcs count the synchronizer's clock latency, and one more
difference remains that the chip must allow for. The register-port
outputs ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are launched both from
``clk`` registers and from ``clk_axil`` registers, and the model holds
only the ``clk`` launch. Against the ``clk_axil`` launch
its late clock-to-output is up to 34.4 ps short at SS and its early
clock-to-output up to 48.4 ps long at FF, both on ``s_axil_arready``.
Chip timing must add these as margins on those outputs. Every
register-port arc is relative to ``clk``, so the chip must also model
``s_axil_aclk`` as a clock generated from ``clk`` (edges 1, 2 and 5) with
a two-cycle path, as the block's constraints do.

5. Resets and power-on
======================

``rst_n`` resets the core domain (the whole pipeline, the map and the
streams) and ``axil_rst_n`` the register domain (the register file and
the AXI4-Lite port). Both are active low and asynchronous at the pin, and
each passes a two-flop synchronizer on ``clk`` inside, so they may be
asserted and released at any time. Their effect at the ports is given in
the interface description (Genipap-AQM interface, section 6). At power-on
both must be asserted together for at least 8 ``clk`` cycles with ``clk``
running. While both are held, ``s_axil_aclk`` stops low, and it restarts
at half the ``clk`` rate after the release. The reset inputs are bounded
at one ``clk`` period, 833 ps, from the pin to the synchronizer.

6. Test
=======

The macro has full scan with 8 chains between ``scan_in[i]`` and
``scan_out[i]``, of 926 or 927 flip-flops each, shifted on ``clk`` at up
to 100 MHz with ``scan_en`` high and both resets inactive. ``scan_en``
also opens every clock gate. The 108 spare flip-flops are on the chains,
each group of four behind its spare gate. The order of the flip-flops and
the inversion of each chain are given by the chain file of the release
build (``build/pnr/scan_chains.txt``). The chains of release 2.0 are
stitched anew, so test patterns must be generated again from that file.

Six flip-flops are on no chain. Four are the reset synchronizer
flip-flops, which are set from ``rst_n`` and ``axil_rst_n`` in test. Two
are register copies made by the layout flow, of
``u_normalize/strength_latched[0]`` and ``u_map/block_index[0]``. A copy
shares every input of its original, ``SI`` and ``SE`` included, so it
holds its original's value after every shift and capture, and its faults
are observed through the registers it drives. The scan shift simulation
checks this in every shift cycle.

7. Power and IR drop
====================

The supply is one VDD and VSS. The specification allows 2% of static IR
drop on each rail inside the macro, measured from its M9 supply pins with
2 mW for each line buffer SRAM and 3 mW for each map SRAM. The chip
grid's own drop comes on top of that figure and must be budgeted at the
chip.

The power figures of run 029 are given in the following table. They are
taken at SS on the testbench's sustained workload at 1.2 GHz
(4.80 Gpixel/s), with the SRAMs at the specification's fixed power and
their typical-only views, so they are estimates.

========================  ===============
Figure                    Value
========================  ===============
Total power               31.27 mW
SRAM macros               15.00 mW
Standard cells            16.28 mW
Clock tree and gates      2.54 mW
Standard-cell leakage     0.44 mW
Static IR drop, worst     0.51% (3.2 mV)
========================  ===============

The clock tree and the leakage are part of the standard cells' figure.
Four copies draw about 125 mW at full rate. The drop was computed with
the supply fed over the macro's M9 pins, so the chip must hold its own
drop to those pins within the rest of its budget.

8. Views
========

Nothing built is kept in the repository. ``make gds views`` builds every
view from a checkout into ``build/``, and ``make views-check views-arcs
views-access views-lef`` reads them back and compares the models with the
routed database. The views are listed in the following table.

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

The results for the views of run 028 are given in the following table.

=================  ==========================================================
Check              Result
=================  ==========================================================
``views-check``    0 of 4 readings failed
``views-arcs``     passed at SS and FF (section 4)
``views-access``   one pin on each edge reached from a parent, 0 router
                   violations
``views-lef``      equal to release 1.2's cover abstract, 316 pins and 73
                   obstructions on 9 layers
=================  ==========================================================

The constraint files are written by the timer from the routed database,
stand alone, and name no file outside the repository. Each timing model is
written in a session with only its own corner loaded, from constraints
without a driving cell on the clock port, so that the fast model carries
the fast clock-to-output delays.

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

The threshold implant layers, whose shapes follow the cells of a placement
and mean nothing to the chip's router, are left out. Every signal pin
shape is 0.084 um deep and touches the outline, so the chip router reaches
it from outside the macro on the pin's own layer although the cover
overlaps it. ``make views-check`` fails on a cover layer without its
obstruction and on a signal pin shape inside the outline, and ``make
views-access`` routes one pin on each edge from a small parent. A
metal-only change moves only wires under the cover, and so does a new
placement inside the same boundary, so either leaves the abstract as it
is. Releases 1.4 and 2.0 have the same abstract.

9. Not checked
==============

The following was not checked for the macro, or was checked with a
limit.

* Timing, power and IR drop through the SRAMs rest on their typical-only
  views, so they are estimates.
* The sign-off's DRC deck ran on 69 of the die's 345 windows in run 029.
  The router's own check covered the whole die.
* The chip's flat timing across the four instances was not run. Hold
  keeps +7.0 ps at FF in both modes, over the 4 to 6 ps that flat timing
  can lose against a block's own, but with less room than release 1.4's
  +9.5 ps.
* The insertion and skew of section 3 were measured with the routed
  wires' parasitics. The clock-tree check timed the tree without them
  before the check was mended, and reads them back since.
* The final netlist is proved equal to the RTL with ``scan_en`` low only.
  Shift rests on the scan shift simulation.
* The power netlist was not read back, and the falling edge of
  ``s_axil_aclk`` was not compared with the models.

10. Changes by release
======================

Every release from 1.1 on keeps release 1.0's ports, pin shapes, pin order
and outline. The following table gives, for each release, the changes
that an integrator must act on when taking it in place of the one before.

=========  ==================================  ==================================
Release    Change                              Action at the chip
=========  ==================================  ==================================
1.1        Layout rebuilt for power, mean      Take the timing views, abstract
           ``clk`` latency 18.3 ps later at    and chain file of the release
           SS                                  build, and balance the clock
                                               tree again
1.1        Flip-flop order on the chains       Generate test patterns again
           changed
1.2        660 spare cells added in 25         Take the views and chain file of
           clusters, mean ``clk`` latency      the release build, and balance
           8.9 ps earlier at SS                the clock tree again
1.2        Flip-flop order on the chains       Generate test patterns again
           changed
1.3        ID 0x4151_4D02, STRENGTH.CLIP in    Update the register software.
           bits 11:8 (reset 12), offsets       With CLIP at reset, records and
           clipped to plus and minus CLIP      offsets equal release 1.2's
1.3        Obstructions on M3 to M7 follow     Route over the macro on those
           the patch's wires                   layers only with the release 1.3
                                               abstract
1.3        Setup missed by about 1.2 ns at     Do not take its timing models as
           SS, not signed off                  closed, nor tape it out
1.4        Built in all layers anew, release   Take the abstract, timing models
           1.2's spare field unused            and netlist together
1.4        M1 to M7 covered over the whole     Move chip wires that crossed the
           outline                             macro on M3 to M7 to M8 or M9
1.4        Chains stitched anew                Take the chain order from the
                                               netlist and generate patterns
                                               again
2.0        ``clk`` at 833 ps, ``clk_axil``     Clock the macro and define
           and ``s_axil_aclk`` at 1,666 ps,    ``s_axil_aclk`` at the new
           resets bounded at 833 ps            periods
2.0        Register-port output margins of     Apply the new margins in chip
           the models changed (section 4)      timing
2.0        A frame start with a commit         Allow for the extra cycle in
           pending waits two cycles, and       chip models and software. No
           ``frame_done``, STATUS.FRAME_DONE   record or offset changes
           and FRAME_COUNT follow the last
           offset one cycle later. A block
           admission after a held record
           stream can come one cycle later
2.0        Higher power at full rate           Budget the chip's power and grid
           (section 7)                         for four copies
2.0        Layout rebuilt, chains stitched     Take the abstract, timing models
           anew                                and netlist together, and
                                               generate patterns again
3.1        Metal patch on release 3.0 at       Update the register software for
           both levels. ID 0x4151_4D03,        bit 3 (section 12.1). Take the
           STATUS bit 3 COMMIT_DONE and        timing models, netlist and chain
           IRQ_ENABLE bit 3                    file of the patched build, and
                                               generate patterns again
3.2        Both levels built in all layers     Take the abstract, timing models,
           with COMMIT_DONE, chains stitched   netlist and chain file together,
           anew                                and generate patterns again
3.2        A commit written while a frame's    Drivers that follow interface
           first beat waits, and a commit      section 3.1 need no change
           accepted just before a register
           reset, now behave as the
           interface states (section 13)
=========  ==================================  ==================================

Release 1.4 (commit 6026a06) stays the 1.0 GHz grade and is built from its
own commit. It has the ports, abstract, resets, test structure and
function of these notes without release 2.0's three changes by one cycle,
and differs in the figures of the following table, from its release run
022.

===============================  ==========================
Figure                           Release 1.4
===============================  ==========================
``clk``                          1,000 ps
``clk_axil``, ``s_axil_aclk``    2,000 ps
Reset inputs                     bounded at 1,000 ps
Inside budgets                   570, 420 and 970 ps (west,
                                 east, register port)
Setup slack at SS                +22.7 ps
Hold slack at FF                 +9.5 ps
Power on the workload            27.31 mW at 4.00 Gpixel/s
Static IR drop                   0.36%
Mean ``clk`` latency at SS       229.3 ps
Insertion with wires             not measured
Register-port output margins     not recorded
===============================  ==========================

Release 3.0 (commit cfe0b84) rebuilds release 2.0's ``genipap_aqm``
unchanged and adds the square derivative of section 11 as a second
macro. The derivative's outline and pin positions differ from every
earlier release's, so it takes a slot of its own in the chip.

11. Square derivative
=====================

``genipap_aqm_sq`` is a second hard macro built from the same RTL units for
a chip with a square slot for each engine and no memory deeper than 256
words, with the map in two ``fakeram7_256x256`` macros in place of the two
``fakeram7_2048x39`` (specification, section 12). It has release 2.0's
function, ports, registers, clocks, resets and port budgets, so sections 3
to 6 apply to it but for the figures given here. It is part of release
3.0 (commit cfe0b84), whose release run 036 passed at both levels. Its
layout is that of commit 1b31900, signed off in run 034 (``SIGNOFF PASS``,
30 checks), and a figure from a check on that layout names the check. The
main figures are given in the following table.

======================  =========================================================
Figure                  Run 034
======================  =========================================================
Outline                 171.504 x 172.800 um, 29,635.9 um2
Placed cells            47,457, with 644 spare cells in 24 clusters, none used
                        (spare cell record)
Standard-cell area      7,285.7 um2
Setup slack at SS       +24.6 ps in ``func`` (goal +15 ps), +8,455 ps in ``shift``
Hold slack              +25.7 ps at SS, +6.7 ps at FF, both modes
Scan chains             8 of 946 or 947 flip-flops, 112 spare flip-flops included,
                        no register copies (``make scan-shift``), stitched anew,
                        order in ``build/genipap_aqm_sq/pnr/scan_chains.txt``
======================  =========================================================

11.1 Outline, pins and abstract
-------------------------------

The 314 signal pins keep release 1.0's edges, layers and order along each
edge, placed by ``flow/edge_pins.tcl``. The south and east pins stand at
release 1.0's places scaled to the new edges, the east ones below the map
macros, and the pixel pins are spread below the line buffer. The positions
therefore differ from ``genipap_aqm``'s, and chip routes to the derivative
must be planned on its own abstract. The pin centres of run 034's abstract
are given in the following table, in um from the lower left corner of the
die.

==============================================  =====  =====  ======================
Pins                                            Edge   Layer  Position
==============================================  =====  =====  ======================
``s_axis_pix_tdata[79:0]``                      west   M4     y = 64.572 to 79.692
``s_axis_pix_tuser``, ``s_axis_pix_tlast``      west   M4     y = 62.700 and 62.796
``s_axis_pix_tvalid``, ``s_axis_pix_tready``    west   M4     y = 28.812 and 28.524
``m_axis_qp_tdata[31:0]``                       east   M4     y = 22.140 to 31.644
``m_axis_qp_tlast``, ``tready``, ``tvalid``     east   M4     y = 32.604 to 33.180
``m_axis_rec_tdata[63:0]``                      east   M4     y = 33.420 to 39.756
``m_axis_rec_tlast``, ``tready``, ``tvalid``    east   M4     y = 37.548 to 39.084
``clk``                                         south  M5     x = 85.740
``rst_n``, ``axil_rst_n``                       south  M5     x = 141.900 and 95.484
``s_axil_*`` and ``irq``                        south  M5     x = 5.292 to 164.412
``s_axil_aclk``                                 south  M5     x = 107.292
``scan_en``                                     south  M5     x = 25.836
``scan_in[7:0]``                                south  M5     x = 165.372 to 166.188
``scan_out[7:0]``                               south  M5     x = 67.692 to 111.084
==============================================  =====  =====  ======================

Signals and clock are routed on M2 to M7 (sign-off ``routing``), and the
rules of section 1 for chip routing apply over the derivative's outline and
straps. The abstract ``genipap_aqm_sq.lef`` is written as in section 8,
with 316 pins and 69 obstructions on 9 layers, and every signal pin shape
is 0.084 um deep and touches the outline. Its layers are given in the
following table.

==================  ================================  =================================
Layer               Obstructions                      Pin shapes
==================  ================================  =================================
M1 to M3, M6, M7    one, the whole outline            none
M4                  one, the whole outline            186 signal, west and east edges
M5                  one, the whole outline            128 signal, south edge
M8                  31 supply straps                  none
M9                  31 supply straps                  ``VDD`` 15, ``VSS`` 16
==================  ================================  =================================

11.2 Clock insertion and skew
-----------------------------

The insertion delay at SS, measured as in section 3 on run 034's routed
database by ``make clock-tree``, is given in the following table. The
limits are 350 ps on ``clk``, 420 ps on ``clk_axil`` and 80 ps of skew.

=================  =====  =========  ========
Clock              Sinks  Insertion  Skew
=================  =====  =========  ========
``clk``            7,470  276.8 ps   54.9 ps
``clk_axil``       114    241.5 ps   7.5 ps
Both clocks        7,584  276.8 ps   54.9 ps
=================  =====  =========  ========

The latest ``clk`` sink is the clock pin of map bank 1, which is balanced
against the registers that launch its inputs (specification, section
12.6), and the earliest a spare flip-flop at 221.9 ps. The sign-off's mean
``clk`` latency at SS is 216.6 ps (run 034). The clock tree path arcs of
run 034's SS model, for an ideal input edge, give 177.8 ps to the earliest
sink and 241.7 ps to the latest. The split of the launch arrival into
driver, derate and wires (section 3) was not measured for the derivative.

11.3 Port timing
----------------

The worst path of each port group is given in the following table, setup
at SS and hold at FF with the derates, from the port arcs report of ``make
views-arcs`` on run 034's database and views. That report drops the
two-cycle path of the register-port outputs and times scan in ``func``
only, so their setup and the scan rows come from ``make worst-paths`` on
the same layout, in their own modes.

=========================================  ============  ==========
Port group                                 Setup         Hold
=========================================  ============  ==========
Pixel inputs                               +54.3 ps      +17.6 ps
``s_axis_pix_tready``                      +35.8 ps      +117.9 ps
Stream readies                             +27.2 ps      +18.3 ps
Record and offset outputs                  +21.7 ps      +35.4 ps
Register port inputs                       +109.5 ps     +26.7 ps
Register port outputs and ``irq``          +379.4 ps     +34.2 ps
Scan inputs, ``shift``                     +8,725.3 ps   +11.3 ps
Scan outputs, ``shift``                    +8,541.4 ps   +74.2 ps
Resets, to the first synchronizer stage    +789.5 ps     not timed
=========================================  ============  ==========

With the modelled driver on ``clk``, as in the sign-off, the worst-path
check gives the ``clk`` inputs 4.6 ps less setup and 1.7 ps less hold. The
sign-off's worst setup path starts at ``m_axis_rec_tready``. Its worst hold
path at FF ends at a map macro input, through the typical-only SRAM views,
with less room than ``genipap_aqm``'s +7.0 ps over the 4 to 6 ps that flat
timing can lose. Flat timing was not run, and the clock reconvergence
credit of section 4 was not measured for the derivative.

Timed without the derates, the arcs of run 034's views equal the database's
port timing within 5 ps at SS and FF, or differ for a reason the check
names (``make views-arcs``, 0 of 2 corners failed). The register-port
outputs that section 4 names are also launched from ``clk_axil``, which the
models leave out. Against that launch the late clock-to-output is up to
32.3 ps short at SS and the early clock-to-output up to 17.9 ps long at FF,
both on ``s_axil_bvalid``. Chip timing must add these margins for the
derivative in place of those of section 4.

11.4 Power and IR drop
----------------------

The power figures of run 034 are given in the following table, taken as in
section 7 and estimates for the same reason. The leakage is that of the
run's power breakdown (``runs/power/034.rst``).

========================  ====================================
Figure                    Value
========================  ====================================
Total power               31.42 mW
SRAM macros               14.99 mW
Standard cells            16.43 mW
Clock tree and gates      2.51 mW
Standard-cell leakage     0.455 mW
Static IR drop, worst     0.44% (2.77 mV) on VSS, 0.42% on VDD
========================  ====================================

11.5 Pixel input while offsets are held
---------------------------------------

For the same input and settings the derivative sends the same records and
offsets as ``genipap_aqm``. Its map holds sixteen logs to a word, so while
``m_axis_qp_tready`` is held low the pixel input stops earlier (in the
testbench at block 33 instead of 40, and at block 49 instead of 60), and
offset beats can leave a few cycles earlier. The rule is given in the
Genipap-AQM interface, section 7. Chip models must compare offsets by beat
and must not take ``genipap_aqm``'s stop points for the derivative's.

11.6 Building and views
-----------------------

``genipap_aqm`` is built as in section 8. The derivative is built by the
same targets with its level named, into ``build/genipap_aqm_sq/`` with
views named ``genipap_aqm_sq``:

    make gds views LEVEL=genipap_aqm_sq
    make views-check views-arcs views-access LEVEL=genipap_aqm_sq
    make signoff LEVEL=genipap_aqm_sq SIGNOFF_FLAGS="-j 10"

The whole sign-off reads ``signoff/genipap_aqm_sq.toml`` and, unlike that
of ``genipap_aqm``, builds no release 1.0 layout, since the derivative has
no frozen boundary. Its DRC deck ran on 65 of the die's 324 windows in run
034, and the router's own check covered the whole die. Section 9's limits
on the SRAM views, the equivalence and the power netlist hold here too.

Run 034's views were read back without a failure by ``make views-check``
(4 readings), ``make views-arcs`` (SS and FF, section 11.3) and ``make
views-access`` (one pin on each edge reached from a parent, 0 router
violations). ``make views-lef`` compares the abstract with release 1.2's
and was not run for the derivative.

12. Release 3.1
===============

Release 3.1 is the layout of release 3.0 at both levels with a change in
the metal layers alone, which adds an interrupt for a taken commit
(specification, section 13). Every cell stays in place. The macros keep
their names, ports, pin shapes, pin order, outline, supply straps, clocks,
modes, port budgets and targets, so a parent built around release 3.0
takes release 3.1 in its place. Release 3.0 (commit cfe0b84) stays
available and is still built. The measured figures of release 3.1 are
given in its run records.

At ``genipap_aqm`` release 3.1 is signed off: SIGNOFF PASS with
``--record`` in run 039, setup +20.4 ps at SS, hold +7.0 ps at FF, with
the frozen base layers, pins, pin order, outline and supply straps of the
taped-out release 3.0 unchanged. At the derivative release 3.1 is the
patch's sixth attempt, which meets every target in its whole sign-off
(setup +25.0 ps at SS, hold +6.7 ps at FF, 31.42 mW, run 042), and is
not signed off: the sign-off's equivalence leaves one register
undecided, a spare flip-flop that the patch does not use (run record
038, section 4, and ``signoff/pending``). A parent that takes the
derivative's release 3.1 takes that point as open. The clean clone
release run of all four configurations was not run on the final flow;
run 041 signed off the other three from a clean clone of an earlier
commit.

12.1 Registers and software
---------------------------

The ID reads 0x4151_4D03. STATUS bit 3, COMMIT_DONE, sets when a commit
is taken into the shadow copy, and IRQ_ENABLE bit 3 (reset 0) puts it on
``irq``. The rule and the driver's sequence are given in the Genipap-AQM
interface, section 3.1. After a core reset, and after a register reset
that a pending commit outlives, a commit is pending that the driver did
not write. The driver writes no setting until CONTROL bit 0 reads 0, and
clears COMMIT_DONE before step 1 of that sequence. Software written for
release 3.0 must allow for the following:

* STATUS bit 3 reads 1 once a frame start has taken a commit, and the
  first frame after a core reset takes one without a commit from the
  driver. Software that compares whole STATUS words must allow for it.
* With IRQ_ENABLE bit 3 at its reset value, ``irq`` behaves as in
  release 3.0.
* Polling CONTROL bit 0 still works, so a driver that waits on it runs
  as before once its ID check and STATUS compares allow for release 3.1.

12.2 Layout and views
---------------------

Only the nets that the patch touches are routed again, on the signal
layers. The supply straps on M8 and M9 and their vias are untouched, and
the abstract covers M1 to M7 over the whole outline, so the metal change
leaves the abstract as it is (section 8). The timing models, gate
netlist, power netlist and parasitics follow the spare cells that the
patch uses and its wires, and must be taken together from the patched
build. The patch registers
are spare flip-flops that are already on the scan chains. The logic that
the chains capture has changed, so test patterns must be generated again
from the patched build's chain file.

At commit b075d05, each patched level is built and signed off with its
own ``LEVEL``, into ``build/genipap_aqm_eco/`` and
``build/genipap_aqm_sq_eco/``, with views named as those of its base
(``genipap_aqm`` and ``genipap_aqm_sq``):

    make gds views LEVEL=genipap_aqm_eco
    make signoff LEVEL=genipap_aqm_eco SIGNOFF_FLAGS="-j 10"

The derivative is built in the same way with ``LEVEL=genipap_aqm_sq_eco``.
The patch starts from release 3.0's layout built from commit cfe0b84,
which ``make release-3.0`` checks against release 3.0's final DEF. A
level whose patch misses a target stays open in ``signoff/pending`` with
its best figure and cause, and its release 3.1 is then the best patched
routed database.

13. Release 3.2
===============

Release 3.2 is both macros built again in all layers, from RTL that
carries release 3.1's commit interrupt and two mends of the shadow copy
and commit logic (specification, section 14). Ports, pin shapes, pin
order, outline, clocks, modes, port budgets, register map and ID
(0x4151_4D03) are those of release 3.1, and ``genipap_aqm`` keeps release
1.0's boundary (``frozen``, 4 of 4 items). Every layer changes, so a
parent takes the abstract, timing models, netlists, chain files and GDS of
the release build together, generates test patterns again and balances
its clock tree to the new latency.

13.1 Registers and software
---------------------------

A commit written while a frame's first beat waits for admission now stays
pending for the next frame, and a COMMIT or STATUS write that the register
port accepted just before a register reset now takes effect. A driver
that follows the interface description, section 3.1, needs no change. In
releases 3.0 and 3.1 a commit written while the engine stalled at a frame
start could be taken by that frame, and a commit written in the last
cycles before a register reset could be lost.

13.2 Figures
------------

The main figures of each macro are given in the following table, from
the whole sign-off of each level (runs 048 and 049) and the project's own
checks on the same layouts.

=============================  =================  ==================
Figure                         ``genipap_aqm``    ``genipap_aqm_sq``
=============================  =================  ==================
Setup slack at SS              +22.2 ps           +23.9 ps
Hold slack at FF               +8.1 ps            +5.5 ps
Power on the workload          31.34 mW           31.39 mW
Standard-cell area             7,099.4 um2        7,310.5 um2
Placed cells                   45,945             47,773
Spare cells, none used         660                634
SLVT share                     10.9%              8.3%
``clk`` insertion at SS        247.9 ps           268.2 ps
``clk_axil`` insertion at SS   226.6 ps           225.9 ps
Clock skew                     34.0 ps            55.9 ps
Throughput                     4.80 Gpixel/s      4.80 Gpixel/s
Record latency                 17 cycles          17 cycles
=============================  =================  ==================

Release 3.0's ``clk`` insertion was 248.4 ps at ``genipap_aqm`` and
276.8 ps at the derivative. The derivative's hold at FF reads 0.5 ps
under the 6 ps that the flow keeps for a parent's flat timing, which read
hold inside a block 4 to 6 ps worse than the block alone.

