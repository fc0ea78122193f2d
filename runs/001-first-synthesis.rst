.. ============================================================================
.. 001-first-synthesis.rst             First synthesis of the whole RTL
.. ============================================================================

=================================
Run 001: first synthesis, LANES 4
=================================

The whole RTL at ``LANES = 4`` was synthesized at the SS corner with a
1,000 ps clock (``make synth``, commit 40b3f8b). Synthesis mapped 38,577
cells, 7,292 of them flip-flops, in 5,660.7 um2 of standard cells beside
9,582.9 um2 of SRAM macros. Its own estimate of the layout missed the clock
by 5 ps, on the path from the core reset synchronizer to
``m_axis_qp_tvalid``, which the layout later met.

The cells by unit are given in the following table, taken from
``build/synth/reports/cells_by_unit.rpt``.

===================  ======  ==========  ==========
Unit                 Cells   Flip-flops  Area (um2)
===================  ======  ==========  ==========
``u_intra``          25,880  4,078       3,855.7
``u_normalize``      3,958   902         603.6
``u_edge_motion``    2,800   554         402.8
``u_neighbors``      1,864   832         362.2
``u_block``          1,591   401         244.1
``u_pixel_input``    698     212         109.7
``u_registers``      615     178         92.9
``u_map``            531     125         6,781.1
``u_line_buffer``    61      2           2,757.9
top level            562     0           30.4
clock and resets     17      8           3.2
Total                38,577  7,292       15,243.6
===================  ======  ==========  ==========

The intra unit is 25,880 cells against the 18,000 estimated. Its two banks
of 64 column accumulators take about half of it, because every accumulator
bit maps to about five cells. Thresholds were 19.3% LVT, 68.8% RVT and
11.9% SLVT.

Lane count
==========

With placement, clock tree and repair adding about 15 to 25%, four lanes
give about 45,000 to 48,000 placed cells, the nearest of the two offered
values to 50,000. Two lanes would leave the accumulators and sums, which do
not depend on the lane count, and remove only the half-row datapath, so
``LANES`` stays at 4. No logic was added or removed to approach the planned
size.
