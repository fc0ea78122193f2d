.. ============================================================================
.. 033-map-macro-hold.rst              Hold at the derivative's map inputs
.. ============================================================================

==========================================================
Run 033: hold buffers at the derivative's map macro inputs
==========================================================

1. Finding
==========

In the routed trial of the derivative (run 030's netlist, flow of commit
6da8f89) 1,656 of the 2,600 hold buffers stood in chains in front of the
532 inputs of the two map macros, about three a pin. ``genipap_aqm`` has
1,133 hold buffers in all at the same stage, and its final layout has 224
on the 104 inputs of its two map macros. Hold is repaired at FF in the ``tree_repair`` stage, on wires
estimated from the placement.

2. A map input at FF
====================

The path below is the one the hold repair saw at bank 1's ``wd_in[100]``,
read on the trial's ``cts`` database at FF with the same placement
estimate. Times are in ps.

======================================================  ========
Point                                                   Time
======================================================  ========
Launch clock at ``u_map/gather[6][4]`` (leaf 25, gate)    126.9
Data at ``wd_in[100]`` (clock-to-Q 44.0, two cells)        214.5
Tree to ``clknet_2_3__f_clk``, 80 um from the pin          80.4
SRAM tree buffer                                          +17.5
SRAM pin buffer and the 136 um wire to it                 +72.6
Wrapper gate ``u_bank_1/u_gate`` (ICGx4)                  +27.4
Macro clock pin                                           199.8
Uncertainty 10.0, pessimism removed -6.2, hold 50.0       253.7
Slack                                                     -39.2
======================================================  ========

The need splits into the macro clock arriving 72.9 ps after the launching
register (the wrapper's gate 27.4 ps, about 7 ps more than the launching
registers' own gate, and the rest in the branch that hung the SRAM from a
net high in the tree) and the macro's 50 ps hold with the uncertainty,
less 87.6 ps of data path. The flow balanced each SRAM's clock pin against
the mean latency of all registers at SS, from a net up to four levels
above the nearest leaf, through a buffer at that net's driver and one at
the pin. For bank 1 the wire between the two crossed the die, and the
placement estimate made it about 45 ps slower at FF than global routing
did. Once routed, the trial's banks were clocked within 8 ps of the
launching gate and their inputs held 22.6 to 60.2 ps of hold slack at FF,
far above the 6 ps that the flow keeps.

3. Fix
======

All 532 inputs of both banks are launched from the same 295 registers,
264 of them behind the clock gates of leaves 21, 24, 25 and 32 beside bank
0. The clock tree stage now hangs a macro named in
``sram_launch_balanced`` (the derivative's map banks) from a tree net
within ``sram_hang_reach`` (80 um) of its clock pin, directly or through
one buffer, whichever brings the pin closest at SS, on global routes, to
the mean latency of the registers that launch its inputs. The branch then
has short wires, so the placement estimate and the routed wires agree,
and the balance found at SS holds at FF. The four line buffer banks and
every SRAM of ``genipap_aqm`` keep the former method.

.. code-block:: text

   CTS: u_map/u_bank_0/u_macro fed from clknet_leaf_2_clk through one buffer, 55.7 um from
        its clock pin, at 230.9 ps against 227.2 ps over 295 launching registers
   CTS: u_map/u_bank_1/u_macro fed from clknet_leaf_25_clk directly, 68.3 um from its clock
        pin, at 261.1 ps against 226.2 ps over 295 launching registers

Bank 1's clock pin stands 68 um from the launching leaves, and the best
net within reach still leaves it 35 ps late at SS. At FF on the routed
wires it is 15.8 ps after the launching gate, and bank 0 is 9.4 ps ahead
of it. A reach of 130 um found a net that matched at SS, but over 109 um
of wire on a leaf net that also clocks registers, so it was not taken.

4. Results
==========

The following table compares the trial with run 033, the first full pass
of the derivative at commit 622de06. Power is the sign-off's power check
on the workload at 833 ps, run on the trial's routed ``eco`` database
written as DEF, and in run 033's whole sign-off. Hold is the flow's
figure at FF on the routed wires, and run 033's sign-off read 6.7 ps.

====================================  ===============  ===============
Figure                                Trial (run 030)  Run 033
====================================  ===============  ===============
Hold buffers at global route          2,600            1,365
Hold buffers on the map inputs        1,656            471
of which on bank 0 and bank 1         448 and 1,208    145 and 326
Hold buffers in the final layout      2,600            1,368
Cell area (um2)                       7,387.2          7,285.6
Power (mW)                            32.78            32.75
Hold at FF after the ECO (ps)         5.7              8.3
Map input hold at FF, min and median  22.6 and 37.2,   18.7 and 39.1,
(ps), bank 0 and bank 1               48.5 and 60.2    10.7 and 23.0
====================================  ===============  ===============

The buffers saved 101.6 um2 of cell area but only 0.03 mW, since they
toggle only with the map's write data.
