.. ============================================================================
.. 003-first-route.rst                 First routed layout and sign-off run
.. ============================================================================

=======================================
Run 003: first routed layout, sign-off
=======================================

The flow was taken from detailed placement to GDS with the stages clone,
cts, tree_repair, global_route, detail_route, eco and final
(``make gds views``, commit 53f5cae). The whole flow from synthesis takes
about 7 minutes on 4 threads, 8 for routing. The figures of each stage at
SS in mode ``func`` are given in the following table, from
``build/pnr/reports/summary.txt``. They are the flow's own estimates before
extraction at sign-off.

============  ==========  ========  ========  ========  ========  ====  ======  =========
Stage         WNS (ps)    TNS (ps)  Hold SS   Hold FF   Overflow  DRC   Cells   Area (um2)
============  ==========  ========  ========  ========  ========  ====  ======  =========
global_place  -48.9       -1,868    +21.5     -3.5      n/a       n/a   41,197  6,495
detail_place  +28.6       0         +30.8     +1.7      n/a       n/a   41,591  6,546
clone         +62.4       0         +29.2     +1.7      n/a       n/a   41,363  6,528
cts           +23.7       0         -2.8      -32.2     n/a       n/a   41,623  6,603
tree_repair   +34.0       0         +39.4     +12.4     n/a       n/a   42,862  6,697
global_route  +37.6       0         +40.0     +9.8      0         n/a   42,862  6,697
detail_route  +38.1       0         +34.6     +11.6     n/a       0     42,862  6,697
eco           +38.1       0         +34.6     +12.4     n/a       0     42,918  6,701
final         +37.3       0         +34.6     +12.4     n/a       0     42,918  6,701
============  ==========  ========  ========  ========  ========  ====  ======  =========

1. Cloned registers
===================

The clone stage copied the registers whose loads spread over the intra
unit's accumulators and the normalization lanes, split each one's loads
by location and repaired the copies' nets. The record is given in the
following table, from ``build/pnr/reports/clone_registers.csv``. Slack is
the worst setup slack through the register at SS before and after the
stage.

===========================================  =====  ======  ===============  ======  ======
Register                                     Loads  Copies  Loads after      Before  After
===========================================  =====  ======  ===============  ======  ======
``u_intra/p07_subtract[0]``                  617    4       155/154/154/154  36.3    85.4
``u_intra/p07_subtract[1]``                  563    4       141/141/140/141  39.6    91.9
``u_intra/p07_subtract[2]``                  566    4       142/141/141/142  37.5    76.7
``u_intra/p07_subtract[3]``                  571    4       144/142/142/143  43.0    91.5
``u_intra/p07_subtract[4]``                  564    4       142/140/141/141  36.9    71.2
``u_intra/p07_subtract[5]``                  578    4       145/144/144/145  37.9    75.9
``u_intra/p07_subtract[7]``                  568    4       142/142/142/142  40.1    76.2
``u_normalize/strength_latched[0]``          76     2       38/38            67.7    117.9
``u_normalize/strength_latched[4]``          71     2       36/35            62.8    108.7
===========================================  =====  ======  ===============  ======  ======

Most of the gain comes from the repair that follows the split, which aims
45 ps past every path. With a repair margin of 0 the split alone lost 1 to
17 ps on the same registers. ``u_intra/p07_first_row`` (2,784 loads, +238
ps) and the stage valid bits (+170 ps or more) were left alone, and the
reset synchronizers are never copied. Each copy takes its original's scan
input, so it loads the same value in every shift cycle without being a
link of a chain. Equivalence of the copies was proved in the sign-off
checks ``equiv`` and ``rtl``.

2. Clock tree
=============

The SRAM clock pins were taken off the tree before it was built and then
fed from the tree level whose latency comes closest to the register mean,
which puts them at 209 to 222 ps against a mean of 217 ps. The tree uses
234 LVT ``BUFx12f`` buffers. ``scan_en`` has 465 buffers with at most 45
loads each.

3. Faults met and fixed
=======================

* Two router markers on M4 stood at the joint between the stacked line
  buffer banks. A gap of 2.16 um between the banks of each column cleared
  them.
* Filler placement stopped with DPL-0050, since each threshold has its
  own implant. Fillers of all three thresholds are now offered.
* The ECO stage repaired hold misses that a two-corner session shows on
  the forwarded clock and a one-corner session does not. It added 56
  buffers and routed without a marker. The one-corner figures and the
  sign-off run show no such miss.

4. Sign-off
===========

A whole sign-off run on an earlier layout of this flow (the same scripts
before the final repair margin, 43,264 cells) passed 26 checks and failed
three. The lines that failed were:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 10 constant outputs not listed under [[allow]] ...
           fail unread_input: 13 unread inputs not listed under [[allow]] ...
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
                at (131.84, 30.10) in genipap_aqm; stock blocks have none
   ERROR record       runs/signoff.csv has no row for genipap_aqm

The constant outputs are the OKAY responses and the register bits that no
register defines, and the unread inputs are the byte offset of the
register address and byte 3 of the write data. Both were listed with
their reasons, and ``structure`` then passed. The DRC marker lies on an
M1 pin of ``u_normalize/_4777_`` (``OAI21x1``, R180), where the router's M1
patch widens the pin around its V0. Its main figures were setup +24.3 ps
and hold +8.1 ps (shift at FF), IR drop 0.63%, power 44.3 mW, clock
latency 207 ps and skew 24 ps.
