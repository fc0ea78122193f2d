.. ============================================================================
.. 005-rtl-freeze-signoff.rst          RTL freeze and the first passing sign-off
.. ============================================================================

=============================================
Run 005: RTL freeze and whole sign-off, PASS
=============================================

1. RTL freeze
=============

The RTL was frozen at commit a434be7, after the last two changes that runs
003 and 004 called for. The routed netlist held eight flip-flops whose
inputs are constant by construction in the intra unit, one of them copied
four times by the clone stage, and the pixel input drove a position flag
that no unit read. Both were removed without moving a stage. From this
commit on, an RTL change needs a reason from a report, a review or a
failing test, and CI checks coverage as well.

The frozen RTL and the outline it gives are listed in the following table.

==============================================  ====================
Item                                            Value
==============================================  ====================
Synthesized cells                               38,138
Flip-flops                                      7,282
Standard-cell area, flip-flops at scan area     6,273.6 um2
Macro area                                      9,582.9 um2
Utilization at the floorplan                    53.86% (target 54%)
Core (width x height)                           136.080 x 218.160 um
Aspect ratio                                    1.603
Die (width x height)                            140.400 x 222.480 um
Die area                                        31,236 um2
==============================================  ====================

2. Layout
=========

The frozen RTL was taken through the whole flow (``make gds views``, about
5 minutes). The figures of the final stages, from the flow's own reports,
are given in the following table.

============  ========  ========  ========  ========  ========  ====  ======  =========
Stage         WNS (ps)  TNS (ps)  Hold SS   Hold FF   Overflow  DRC   Cells   Area (um2)
============  ========  ========  ========  ========  ========  ====  ======  =========
global_route  +27.8     0         +28.7     +8.2      0         n/a   42,297  6,657.7
detail_route  +33.7     0         +30.5     +11.1     n/a       0     42,297  6,657.7
eco           +33.6     0         +33.2     +12.2     n/a       0     42,370  6,663.7
final         +33.6     0         +33.2     +12.2     n/a       0     42,370  6,663.7
============  ========  ========  ========  ========  ========  ====  ======  =========

The clone stage copied ten registers, as recorded in
``build/pnr/reports/clone_registers.csv`` and given in the following table
(slack in ps at SS before and after the stage).

=======================================  =====  ======  ===============  ======  ======  ======
Register                                 Loads  Copies  Loads after      Before  After   Gain
=======================================  =====  ======  ===============  ======  ======  ======
``u_intra/p07_subtract[1]``              574    4       144/143/143/144  50.1    73.3    +23.1
``u_intra/p07_subtract[2]``              574    4       144/143/143/144  59.7    76.6    +16.9
``u_intra/p07_subtract[3]``              570    4       144/142/142/142  47.3    73.6    +26.2
``u_intra/p07_subtract[4]``              566    4       142/141/141/142  44.6    79.7    +35.0
``u_intra/p07_subtract[5]``              567    4       143/141/141/142  47.7    67.3    +19.6
``u_intra/p07_subtract[6]``              567    4       143/141/142/141  51.7    74.9    +23.2
``u_intra/p07_subtract[7]``              567    4       143/141/142/141  39.6    66.4    +26.8
``u_intra/p07_first_row``                2,785  4       697/696/696/696  75.7    68.1    -7.6
``u_normalize/strength_latched[0]``      71     2       36/35            60.0    118.2   +58.2
``u_normalize/strength_latched[4]``      71     2       36/35            81.0    105.9   +24.9
=======================================  =====  ======  ===============  ======  ======  ======

The copies of ``u_intra/p07_first_row`` lost 7.6 ps, because each copy
still drives about 700 loads behind its own buffer tree. The stage keeps
them, which is a weakness of its selection rule: it picks registers by
fanout and slack, not by the share of the register's own net in the path.
Equivalence with the copies was proved by the sign-off checks ``equiv``
and ``rtl``.

3. Sign-off
===========

The whole sign-off of this layout (``signoff run signoff/genipap_aqm.toml
--record``) passed, in 25 minutes on 8 cores. The verdict lines were:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genipap_aqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run are given in the following table.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup slack, func, SS / TT / FF        +35.8 / +153.2 / +213.4 ps
Hold slack, func, SS / TT / FF         +35.3 / +22.6 / +11.3 ps
Setup slack, shift, SS                 +8,431 ps
Hold slack, shift, FF                  +11.3 ps
Clock latency (mean), skew, port skew  202.3 ps, 24.7 ps, 14.1 ps
Clock slew                             30.7 ps
Placed cells                           42,370
Utilization (cells, taps, macros)      55.2%
Power (workload)                       44.8 mW, of which macros 30.9
Static IR drop                         0.58% (3.7 mV)
Router and DRC markers                 0 and 0
Line and branch coverage               99.9% and 99.4%
Mutants caught, all and control        96.7% and 90%
=====================================  ============================

The own checks on the same database passed: SLVT 15.5% of 42,370 cells,
``clk`` insertion 164.8 ps with 42.3 ps of skew, ``clk_axil`` 146.3 ps,
stage slack worst +79.7 ps at ``p03``, all eight chains of 909 or 910
flip-flops shift as listed, and no control output is unknown after reset.

4. What was not checked, and weaknesses
=======================================

* Timing, power and IR drop through the SRAMs rest on their typical-only
  views and on the specification's macro power, so they are estimates.
* The DRC deck ran on 69 of the die's 345 windows, as the sign-off command
  samples a die of this size. The router's own check covered the whole die.
* The ``rtl`` check left 325 of 22,538 compare points to 20,000 random
  cycles (the plane slopes), where the proof did not close.
* Three mutants survived this run: the divider's stop counter losing one
  cycle (seen only when the stop falls on a rising ``s_axil_aclk`` edge),
  the read data register loading bit 13 in every cycle but the accepting
  one, and a reset value of an edge unit flag that no output shows. After
  the run the bench was given better tests for the first two (run 006),
  and the third is listed as a weakness there.
* The register copies of the clone stage are off the scan chains and load
  their original's scan input.
