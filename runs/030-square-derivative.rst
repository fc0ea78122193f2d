.. ============================================================================
.. 030-square-derivative.rst           Square derivative, first step
.. ============================================================================

=====================================================
Runs 030 to 032: the square derivative, first step
=====================================================

1. Aim
======

The derivative ``genipap_aqm_sq`` puts release 2.0's engine into a square
slot with a memory set of at most 256 words. It keeps the function
bit-exact, the ports, clocks, modes, port budgets and targets, and
changes only the map memories and the outline (specification, section
12). This first step brings its RTL, the bench on both levels and a
placed and globally routed trial netlist. ``genipap_aqm`` stays release
2.0, and a whole sign-off of it must still pass with the record equal to
run 029.

2. Map of 256-bit words
=======================

``aqm_map_wide`` keeps ``u_map``'s ports but ``block_admit``. Sixteen logs
fill a gather register, each slot behind its own enable, and a word is
written when slot 15 or a frame's last log arrives. The per-word interlock
frees word ``w`` once the previous frame's normalization has captured all
four of its requests, or all of the frame's requests, since a frame's last
word is partial. Each request reads its word from the macro again (D1),
and ``map_slot_free``, a register, admits a block only while no finished
word waits on the interlock and the word of the next log may be written
(D2).

The existing twelve runs passed on the derivative's first RTL but two:
``core_reset`` and ``both_resets`` stopped on the watchdog with frame 0's
offsets never sent. Their 3 x 2 frames use two requests, so the last word
of frame 0 never saw four reads, the interlock held frame 1's admission,
and the offsets were held low by the run at the same time. The interlock
now also frees a word once every request of the frame is read, and all
twelve runs passed.

3. First synthesis (run 030)
============================

The following table gives the synthesized cells by unit at 833 ps, beside
those of ``genipap_aqm`` from the same commit. Area includes the macros.

===================  =======================  =========================
Unit                 ``genipap_aqm``          ``genipap_aqm_sq``
===================  =======================  =========================
``u_intra``          28,000 (4,068 flops)     28,626 (4,068 flops)
``u_normalize``      4,194 (910)              4,537 (910)
``u_edge_motion``    2,656 (554)              2,593 (554)
``u_neighbors``      1,835 (832)              1,834 (832)
``u_block``          1,466 (407)              1,437 (407)
``u_registers``      632 (186)                622 (186)
``u_pixel_input``    578 (213)                579 (213)
``u_map``            527 (125), 6,781.4 um2   751 (286), 5,623.0 um2
``u_line_buffer``    75 (2)                   74 (2)
top and others       628                      698
Total                40,588 (7,305)           41,748 (7,466)
SLVT share           23.4%                    19.2%
===================  =======================  =========================

``u_map`` grows by the 256-bit gather register, the 8-to-1 select of the
read quarter and the per-word compares. ``u_normalize``, which takes the
read data behind that select, has 343 more cells (8%), and the other
units differ by the synthesizer's choices, within 2.5% each.

4. Floorplan
============

The floorplan of run 030 prints::

   Floorplan: cells 6700.1 um2 (7466 flip-flops at 0.3645), macros 8395.0 um2
   Floorplan: core 167.184 x 168.480 um, die 171.504 x 172.800 um
   Floorplan: taps 105.2 um2, utilization 53.96%
   Pins: 84 on the west edge
   Pins: 102 on the east edge
   Pins: 128 on the south edge

The die is 29,635.9 um2 against the limit of 30,500, and the height is
0.8% more than the width. ``make floorplan-check LEVEL=genipap_aqm_sq``
passed every item, among them::

   PASS  utilization at the floorplan: 53.96% of 28167 um2 (cells 6700 with scan flops, macros 8395, taps 105); at most 54.50, the cells of 54 + 0.5 grown by 0%
   PASS  map bank 0 west of bank 1: 20.000 um apart, wanted 20.0
   PASS  soft keep-out over the map channel: x 116.09-136.09, y 86.64-170.64 um
   PASS  pins of the west edge in release 1.0's order: 84 pins
   PASS  pins of the east edge in release 1.0's order: 102 pins
   PASS  pins of the south edge in release 1.0's order: 128 pins
   PASS  8 chains from scan_in to scan_out: lengths 946, 947, 947, 947, 946, 947, 947, 947

A first floorplan scaled the pixel pins to the taller release edge, and
four of them fell just outside the 28 to 80 um window below the line
buffer, which the check failed. The pins are now spread over 28.5 to 79.5
um.

5. Placement and global route (run 030)
=======================================

The flow's summary of run 030 is given in the following table (setup at
SS in func mode, with scan flip-flops, clock gates, 5% OCV and the
uncertainty, ideal clocks before the tree).

==============  ========  =======  ========  ========  ========  ==========  =========  ==========
Stage           WNS (ps)  TNS      Shift     Hold SS   Hold FF   Overflow    Cells      Area (um2)
==============  ========  =======  ========  ========  ========  ==========  =========  ==========
global_place    -84.0     -2866.2  +8588.1   -0.6      -3.3      -           44,046     6,866.5
detail_place    +16.0     0        +8529.8   +22.2     -0.1      -           45,119     7,014.1
cts             +25.5     0        +8500.0   -17.6     -49.1     -           46,090     7,177.8
tree_repair     +22.5     0        +8485.5   +17.8     +5.1      -           48,565     7,376.8
global_route    +19.9     0        +8537.7   +18.2     +6.0      0           48,690     7,387.2
==============  ========  =======  ========  ========  ========  ==========  =========  ==========

Placed timing is +16.0 ps, inside the bound of -42 ps. The worst port
path of each group, timed by ``make port-paths`` on placement estimates,
is given in ``030-placed-paths.txt``. At detail_place the stream outputs
keep +50.9 ps and the stream readies +84.3 ps, and after the tree the
readies (``m_axis_rec_tready`` to ``u_block/entry_valid[0]``) are the
worst path of ``clk`` at +19.9 ps on global-route wires. Spares: 644 in 24
clusters (1.43% of the cells, as in ``genipap_aqm``), 12 grid points left
empty where the macros or the core edge leave no room.

The placed picture (``doc/images/genipap_aqm_sq_placed_units.png``) shows
the gather register at the write pins of bank 0 (north-west of it), the
normalization unit between the lower halves of the banks, where the read
pins lie, and the east pins, the block unit below bank 0 and the intra
unit over the centre and south.

Congestion at the map pin edges was read from the router's guides
(``make guide-usage LEVEL=genipap_aqm_sq``), as guide length over the
tracks left after the layer adjustments. The guides include the pin
access boxes, so the figures compare regions and are about twice the
router's own usage (13.7% on M2 for the whole core).

===================  ======  ======  ======  ======  ======  ======
Region               M2      M3      M4      M5      M6      M7
===================  ======  ======  ======  ======  ======  ======
core                 31.4%   37.4%   28.5%   11.6%   18.3%   8.2%
map channel          12.0%   12.0%   19.3%   6.5%    13.4%   6.2%
bank 0 pin edge      28.2%   48.0%   32.8%   25.6%   17.0%   18.7%
channel mouth        69.3%   70.3%   65.6%   17.1%   33.6%   7.2%
below the banks      43.5%   41.9%   40.2%   10.8%   20.6%   4.8%
over bank 0          0.0%    0.0%    0.5%    5.0%    40.9%   6.2%
===================  ======  ======  ======  ======  ======  ======

Bank 1's 520 pins leave the 20 um channel mostly over bank 0 on M6 (40.9%)
towards the gather register, and through the channel's mouth, which is
as busy on M2 to M4 as the densest logic but has no overflow. Bank 0's pin
edge is at the core's average.

Of the 2,600 hold buffers at global route, 1,656 stand in the buffer
chains to the 532 input pins of the two map macros, about three to a pin,
against 1,133 hold buffers in all in ``genipap_aqm`` at the same stage.
The macros' 50 ps hold at every corner meets write data from flip-flops
whose clock the SRAM's own gate does not delay. This is the largest cost
of the wide words and the first item for the closure.

The targets of step two with the figures of run 030 at global route are
given in the following table. Figures that need the routed layout or the
sign-off were not measured in this step.

============================  =====================  ====================================
Target                        Limit                  Run 030, global route
============================  =====================  ====================================
Setup at SS                   at least +15 ps        +19.9 ps (flow estimate)
Hold at SS and FF             at least 0             +18.2 ps at SS, +6.0 ps at FF
Stage slack                   none negative          not measured before routing
Record latency, throughput    17 cycles, 4.78 Gp/s   17 cycles, 4.80 Gpixel/s (RTL bench)
``clk`` insertion             at most 350 ps         198.6 to 265.4 ps (flow estimate)
``clk_axil`` insertion        at most 420 ps         209.6 to 254.4 ps
Skew                          at most 80 ps          66.8 ps, latest less earliest sink
SLVT                          at most 35%            30.4% before threshold recovery
Power                         at most 33.0 mW        not measured before routing
IR drop                       at most 2% per rail    not measured before routing
Signal layers                 M1 to M7               M2 to M7 set for signals and clocks
Spares                        about 1.5%, 20 um      644, 1.43%, every unit within 20 um
Cell area                     at most 7,600 um2      7,387.2 um2
Die area                      at most 30,500 um2     29,635.9 um2
============================  =====================  ====================================

The flow's clock spread of 66.8 ps is ``genipap_aqm``'s at the same
stage (67.7 ps), for which the clock tree check gives 27.6 ps of skew on
the routed layout.

6. Bench
========

The bench changed in the two ways allowed. ``git diff 89a3f98 -- tb model
tests`` gives:

* ``tb/genipap_aqm_tb.sv``: the define ``AQM_DUT`` (default
  ``genipap_aqm``) names the module under test. Cases may store block
  patterns and a rule per frame in place of beats. Three new parts, each
  after its run's existing part:

  * ``backpressure``: a 120 x 68 frame at full rate, then its offsets taken
    one beat in seven cycles while a 13 x 4 frame streams. Counted from the
    next frame's first beat, the old frame's first offset beat comes at
    +59 cycles, the next frame's 16th, 32nd and 48th records at +4,114,
    +8,210 and +12,306, and the old frame's last offset beat at +14,332.
    The run fails unless words 0 to 2 complete before that beat. At one
    beat in four the normalization would end at about +8,215, with word 1,
    so the slower rate is used.
  * ``large``: both frames again, the 120 x 2 frame's offsets held after
    five beats until the input has stopped for 2,000 cycles. The stall
    lasted 16,000 cycles on the derivative (18,000 on ``genipap_aqm``),
    the next frame's accepted beats went from 161 to 12,545 (15,361), over
    three word boundaries. The run fails below 12,000 cycles or two
    boundaries.
  * ``narrow``: 1 x 1, 3 x 2, 25 x 2, 17 x 1, 13 x 3 and 1 x 1 frames back
    to back, the 3 x 2 and 17 x 1 offsets held while the next frame
    streams to its last block.

* ``tb/run_bench.sh``: ``BENCH_DUT`` is passed as ``+define+AQM_DUT``.
* ``model/make_map_cases.py`` (new) writes ``tests/cases/partial`` and
  ``tests/cases/full_frame`` with the unchanged model, and its ``--check``
  rebuilds the pattern case. ``make model-test`` runs it.
* ``tb/models/fakeram7_256x256.v`` (new) and ``tests/faults/*.patch``
  (new).
* ``tb/README.rst`` and ``model/README.rst``.

The model and the existing cases are unchanged. All twelve runs pass on the
RTL of both levels, and the unchanged runs and parts print the same lines
as before. The bench now takes about 120 s on RTL, 110 s of it in
``backpressure``.

7. Fixes taken out
==================

Each map fix was taken out of a copy of the derivative's RTL by the patches
in ``tests/faults``, which the derivative's sign-off configuration lists
as faults that the bench must catch. The bench was first run on patched
copies by hand, with the results in the following table. The sign-off's
own ``faults`` check then planted both in copies of the project (``signoff
run signoff/genipap_aqm_sq.toml --only faults`` on commit a17a8c0) and
passed 2 of 2.

.. code-block:: text

   map_admission_unchecked pass caught by bench:run/test=large,period_ns=0.833: %Error: aqm_map_wide.sv:192: Assertion failed in genipap_aqm_tb.dut.u_map: aqm_map_wide: log arrived while a finished word waits in the gather register
   map_output_reused pass caught by bench:run/test=backpressure,seed=3,period_ns=0.833: BENCH FAIL: offset beat 1174, segment frame 0 (case frame 0), beat 1174 of the frame: expected 0xf60700f9 tlast 0, got 0x0c04fdf6 tlast 0

=============================  =================================================================
Patch                          Result on the derivative's RTL
=============================  =================================================================
``map_output_reused`` (D1)     ``backpressure`` fails at offset beat 1,174 of the 120 x 68
                               frame, 8,277 cycles into the next frame, after word 1 is
                               written; the existing part of ``large`` also fails, at offset
                               beat 9
``map_admission_unchecked``    ``large`` fails on the map's assertion in its existing part;
(D2)                           with assertions compiled out, both parts of ``large`` fail, by
                               their stop checks and by wrong offsets of the 12 x 6 frame
=============================  =================================================================

8. ``genipap_aqm``
==================

The flow was rebuilt from the level-aware scripts and reproduced run 028's
layout figure for figure (final setup +17.6 ps, hold +27.2 ps at SS and
+7.2 ps at FF, 46,309 cells, 7,142.3 um2).

Run 028's insertion and stage figures were read again. The clock tree
check, the stage slack check and the clone record extracted the routed
wires but never read them back into the timer, so they timed the routed
database on pin loads alone. ``scripts/timing_setup.tcl`` now writes and
reads the extracted SPEF. On the same layout the figures move as in the
following table, all still within their limits.

==================  ===================  ==============
Figure              Read without wires   With wires
==================  ===================  ==============
clk insertion       183.1 ps             248.4 ps
clk_axil insertion  151.5 ps             227.3 ps
Skew, both clocks   38.5 ps              27.6 ps
Worst stage         +35.1 ps, p06        +19.5 ps, p03
==================  ===================  ==============

The worst setup paths of run 028 launch at 230.0 to 243.0 ps. Of the
worst path's launch, the port's modelled driver gives 16.2 ps, the late
derate 11.0 ps and the wires 68.5 ps. Each of the five worst paths
launches 33 to 39 ps later than it captures, so the tree's spread lies on
the critical cones, which is a point for the closure of either level.

9. Sign-off
===========

Run 031 ran the derivative's sign-off checks that need only the sources,
``signoff run signoff/genipap_aqm_sq.toml --only
design,bench,coverage,mutants`` with its own output folder, on commit
4093c83, in 16 minutes. Every check passed (``SIGNOFF PARTIAL``, 4 passed,
the rest not run).

.. code-block:: text

   PASS  design       14 of 14 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  bench        15 of 15 items passed, 393 s
           note: the runs took 98 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 936 s
           note: survivor 109 (control): rtl/aqm_edge_motion.sv:217: the value after 'if (core_reset) begin' stuck at 1, in the logic of u_edge_motion.p06_last

Lines 99.9% (917 of 918) and branches 99.5% are covered. The mutants
caught 30 of 30 over all modules and 19 of 20 in control logic, four of
them in ``aqm_map_wide`` (the word end, the gather write, the read valid's
reset and the write strobe). The survivor is the ``p06_last`` mutant that
``genipap_aqm`` leaves too, which ``make edge-reset`` catches.

Run 032 is the whole sign-off of ``genipap_aqm``, ``make signoff
SIGNOFF_FLAGS="-j 10"`` on commit 4093c83 with the new bench, in 30
minutes. It passed with the record equal to run 029, the frozen boundary
against release 1.0 and the project's own checks 9 of 9.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 1350 s
   PASS  frozen       4 of 4 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 1740 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS genipap_aqm: 31 passed; not applicable: antenna, levels, faults
   checks: 9 passed, 0 failed

Its figures equal run 029's: setup +20.3 ps at SS, hold +7.0 ps at FF,
31.27 mW, 7,142.3 um2 and 4.80 Gpixel/s. The 120 x 68 frame ran on both
netlists from all four starts.

CI (``.ci/run``) passed on a clean clone of commit a17a8c0 in 12.5
minutes: the model, the bench of both levels (12 of 12 each), the entry
checks of both levels, and the flow of each level through global
placement with the CI checks, equivalence with the RTL, the early sign-off
and the floorplan check.

10. Misses and weaknesses
=========================

* The bench takes about 120 s on RTL, against the sign-off's guidance of
  40 s for all runs together, because a 120 x 68 frame is 2,088,960 beats.
  Each netlist run of ``backpressure`` takes 4 to 6 minutes.
* The D1 part throttles the offsets to one beat in seven, not four, so
  that the normalization still reads while words 0 to 2 are written. That
  the fault is caught depends on where the word writes fall in the
  throttle's period.
* On the derivative the input stops earlier than on ``genipap_aqm`` while
  the offsets are held, since the admission rule waits at the first unread
  word. Records and offsets are the same.
* The congestion figures come from the router's guides, not from the
  router's own per-cell usage, which the layout tool does not write out.
* 1,656 hold buffers stand on the map macros' inputs (section 5).
* A trial of the derivative through the routed stages (not part of this
  step) routed with 0 router markers and +26.0 ps, but the routed ECO left
  hold at +5.7 ps at FF, and threshold recovery stopped below its 6 ps
  floor, so no final database was written.
* Not run for the derivative in this step: the sign-off's netlist
  simulation, timing, layout, power and records. The derivative's bench
  ran on its synthesized netlist only in a private build.
