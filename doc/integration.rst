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
M1 to M7 and its supply straps on M8 and M9. Its supply pins VDD and VSS
are M9 straps, and the chip grid connects to them from above. The chip
must keep its own M1 to M7 routing off the macro.

The views below are built by ``make views`` from the routed database.

==================  ===========================================
View                File
==================  ===========================================
Layout              ``build/pnr/final.gds``
Abstract            ``build/views/genipap_aqm.lef``
Timing, SS          ``build/views/genipap_aqm_ss.lib``
Timing, FF          ``build/views/genipap_aqm_ff.lib``
Gate netlist        ``build/views/genipap_aqm.v``
Parasitics          ``build/views/genipap_aqm_<corner>.spef``
Constraints         ``constraints/genipap_aqm.sdc``
==================  ===========================================

The Liberty views are written from an SDC without the clock port's driving
cell, each in a session with only its own corner loaded, so that the fast
view carries the fast clock-to-output delays.

2. Pins and budgets
===================

The pixel input is on the west edge between y = 50 um and 130 um, towards
the fetch unit. The record and offset streams are on the east edge below
the map banks, towards rate control. The register port, interrupt, clock,
resets and scan ports are on the south edge, with ``clk`` at its middle.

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

3. Clocks and resets
====================

The macro takes one clock, ``clk`` at 1.0 GHz, and makes the 500 MHz
register clock inside. The chip's register master must clock its side of
the AXI4-Lite port with the forwarded ``s_axil_aclk`` output, never with a
divided clock of its own, because the phase of the macro's divider is not
known outside it. The insertion delay from ``clk`` to the registers is at
most 350 ps and is balanced against the encoder core and DMA that share
the streams.

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time.
Each is synchronized inside. At power-on both must be asserted together
for at least 8 ``clk`` cycles with ``clk`` running. While both are held,
``s_axil_aclk`` stops low.

4. Power
========

The supply is one VDD and VSS. The specification allows 2% of static IR
drop on each rail inside the macro, measured from its M9 supply pins with
2 mW for each line buffer SRAM and 3 mW for each map SRAM. The chip grid's
own drop comes on top of that figure and must be budgeted at the chip.

The figures of the sign-off run of the routed macro (run 005) are given in
the following table. They are taken at SS on the testbench's sustained
workload at 4 Gpixel/s, and they rest on the SRAMs' typical-only views and
the specification's macro power, so they are estimates.

=======================  ==============
Figure                   Value
=======================  ==============
Total power              44.8 mW
SRAM macros              30.9 mW
Clock tree               2.1 mW
Leakage                  1.2 mW
Static IR drop, worst    0.58% (3.7 mV)
=======================  ==============

Four copies draw about 180 mW at full rate. The drop was computed with the
supply fed over the macro's M9 pins, so the chip must hold its own drop to
those pins within the rest of its budget.
