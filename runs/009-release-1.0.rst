.. ============================================================================
.. 009-release-1.0.rst                 Release 1.0 sign-off from a clean checkout
.. ============================================================================

=================================
Run 009: release 1.0, PASS
=================================

1. Run
======

Release 1.0 of Genipap-AQM is commit 607694b. A clean checkout of that
commit, with an empty build folder, was built and signed off with ``make
signoff SIGNOFF_FLAGS="--release -j 10"``: synthesis, the layout to GDS
(205 seconds of stages), the views, the hand-off records with the final
equivalence proof, the whole sign-off at the release bars, and the own
checks, in 29 minutes. Nothing stands in ``signoff/pending``. The verdict
lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS genipap_aqm: 30 passed; not applicable: frozen, antenna, levels, faults

The ``rebuilt`` check found the stage slack table and the register clone
record that this run built equal to the committed ones in
``doc/records``, which came from run 008. The ``record`` check found all 21
figures within 2% of ``runs/signoff.csv``, and every figure of the run
equals run 008's, since the flow runs at a pinned thread count. The own
checks passed 7 of 7.

2. Figures
==========

The main figures are given in the following table.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup slack, func, SS / TT / FF        +35.1 / +143.3 / +201.5 ps
Hold slack, func, SS / TT / FF         +36.9 / +23.8 / +14.4 ps
Setup and hold slack, shift            +8,492 ps at SS, +14.4 ps at FF
Mean clock latency, skew, port skew    199.3 ps, 21.9 ps, 10.7 ps
Placed cells, standard-cell area       43,356, 6,714.3 um2
Die                                    140.400 x 222.480 um
Power (workload), of which macros      44.5 mW, 30.9 mW
Static IR drop                         0.63% (4.0 mV)
Router and DRC markers                 0 and 0
Line and branch coverage               99.9% and 99.4%
Mutants caught, all and control        100% and 95%
=====================================  ============================

3. Views
========

``make views-check views-arcs`` on the same build read every view back
and compared the models with the routed database:

.. code-block:: text

   views check: abstract genipap_aqm, CLASS BLOCK, 140.400 x 222.480 um as the die, 314 signal and 2 supply pins
   views check: SS Liberty genipap_aqm_ss/genipap_aqm, 314 pins, 564 arcs
   views check: netlist genipap_aqm linked, 43362 instances, 6 of them SRAMs, none unlinked
   views check: func constraints read on the netlist, clocks clk, clk_axil, s_axil_aclk, no messages
   views check: 0 of 4 readings failed
   port arcs: SS PASS, 0 port arcs off by more than 5 ps without an explanation
   port arcs: FF PASS, 0 port arcs off by more than 5 ps without an explanation
   port arcs: optimism of the model arcs without derates, 21.9 ps late at SS (s_axil_wready rise) and 19.2 ps early at FF (irq fall), from the clk_axil launch

The models' arcs are written without the sign-off derates, which the chip
must apply. The register-port outputs' models keep only the ``clk``
launch, and the optimism above is given as a margin in the integration
notes.

4. Not checked, and weaknesses
==============================

* Timing, power and IR drop through the SRAMs rest on their typical-only
  views, so they are estimates.
* The DRC deck ran on 69 of the die's 345 windows.
* The sign-off's ``rtl`` check left 322 of 22,454 compare points to random
  cycles. The flow's own proof of the final netlist (``make equiv-final``)
  is complete with ``scan_en`` held at 0, so shift mode is not proved.
* The reset value of ``u_edge_motion.p06_last`` survives the sign-off's
  mutation check, because no port shows it. ``make edge-reset`` catches it
  on the RTL.
* The locked limits state ``cells = 100000`` against the requirements'
  "about 50,000", so the size check is looser than the requirements.
* The chip's flat timing across the four instances was not run.
* The ECO stage's hold repair runs with both corners loaded and added 776
  buffers, where the sign-off's own view of the same database had 4
  endpoints under its 10 ps target (run record 007, section 6).
