.. ============================================================================
.. 002-first-placement.rst             First placement on the designed floorplan
.. ============================================================================

=============================
Run 002: first placed netlist
=============================

The netlist of run 001 was placed on the designed floorplan
(``make place``, commit 40b3f8b): core 136.296 x 218.160 um (aspect
1.601), die 140.616 x 222.480 um, from 6,315.2 um2 of standard cells with
every flip-flop at the ``SDFHx1`` area, 9,582.9 um2 of macros and 0.5% for
taps, at 54%. The flip-flops were then swapped for scan flip-flops and
stitched into 8 chains of 911 by location.

The figures at each stage are given in the following table, at SS with
ideal clocks, in mode ``func``.

================  ===========  =========  =========  ==========  ===========
Stage             Setup WNS    Setup TNS  Hold WNS   Overflow    Utilization
================  ===========  =========  =========  ==========  ===========
global_place      -9.2 ps      -11.7 ps   +23.9 ps   0           54.6%
detail_place      +25.7 ps     0          +27.5 ps   0           54.7%
================  ===========  =========  =========  ==========  ===========

Before the register port's mask was given its two-cycle path, the worst
setup slack was -152.7 ps, on every path from ``u_registers/port_mask`` to
the AXI4-Lite outputs and ``irq``. That register changes only at a ``clk``
edge on which ``clk_axil`` also rises, which the RTL asserts
(``port_mask_on_axil_edge``), so the paths have two ``clk`` periods.

The worst remaining paths after detailed placement are listed below. Each
is about 22 to 26 cells deep, and each will lose slack to real clock skew.

.. code-block:: text

   u_intra/p02_left[6]                 -> u_plane_predictor/p03_slope_y[11]      +25.7 ps
   u_normalize/difference[1][1]        -> u_normalize/partial_low[1][20]         +25.8 ps
   u_residual_row/p07_row[14]          -> u_residual_columns/p08_coefficient[168] +26.3 ps

Thresholds after placement were 27.2% LVT, 63.0% RVT and 9.8% SLVT. The
early sign-off run on the placed DEF passed its five checks (lock,
placement, constrained, exceptions, sdc). Nothing was routed, so clock
skew, parasitics and hold at FF were not judged in this run.
