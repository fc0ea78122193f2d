.. ============================================================================
.. 034-power.rst                       Power of the derivative
.. ============================================================================

===================================
Run 034: power of the derivative
===================================

1. Result
=========

The derivative draws 31.42 mW on the sign-off's workload at 833 ps and SS
in run 034 (commit 1b31900), under release 2.0's goal of 33.0 mW, against
31.27 mW for ``genipap_aqm`` (run 029, equal in run 032). Of it, 14.99 mW
is the six SRAMs, each given a fixed power by the limits file (3.0 mW a map
macro, 2.0 mW a line buffer macro) beside the little that their Liberty
views give. Every SRAM figure is therefore an estimate. The breakdown by
class and unit is in ``runs/power/034.rst``, written by ``make
power-breakdown`` from the run.

2. By class
===========

The following table gives the power at SS in mW of run 033, before
threshold recovery had room to run, and of run 034, after it moved 18,024
cells to slower thresholds (SLVT 31.1% to 9.0% of cells).

=======================  =======  =======
Class                    Run 033  Run 034
=======================  =======  =======
Registers                6.255    6.162
Clock buffers and gates  2.508    2.510
Hold buffers             0.115    0.115
Repair buffers           1.348    1.205
Combinational            7.537    6.438
SRAM macros              14.989   14.989
Block                    32.752   31.419
of it leakage            1.731    1.229
=======================  =======  =======

Recovery saved 1.33 mW, 0.50 mW of it leakage and the rest internal power
of the faster cells. The 1,232 hold buffers that run 033 took off the map
inputs had cost only 0.03 mW (run 033's record), since they switch with
the map's write data alone.

3. Map macros
=============

The two map macros draw the same at both levels, since the fixed figure
per macro is the same and their Liberty power is mostly leakage. The
following table gives them beside ``genipap_aqm``'s, from each run's own
power table.

==============================  ====================  ======================
Figure                          ``genipap_aqm``,      ``genipap_aqm_sq``,
                                run 032               run 034
==============================  ====================  ======================
Map macros                      2 x fakeram7_2048x39  2 x fakeram7_256x256
Fixed power (estimate)          6.000 mW              6.000 mW
Liberty power                   0.270 mW              0.262 mW
Map macros in all               6.270 mW              6.262 mW
Share of the block              20.1%                 19.9%
Block                           31.27 mW              31.42 mW
==============================  ====================  ======================

The derivative writes a 256-bit word for every sixteen logs and reads a
word for each request. The estimate does not follow the access rate, so
a memory compiler's figures for both macros would be needed to compare
the levels' map power.
