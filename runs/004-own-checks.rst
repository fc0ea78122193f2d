.. ============================================================================
.. 004-own-checks.rst                  Own checks, each seen to fail once
.. ============================================================================

=====================================
Run 004: own checks and their faults
=====================================

The project's own checks (``doc/checks.rst``) were first run on the
database after the clock tree, and each was given one bad input to show
that it fails. The bad inputs were kept outside the repository. The
results are given in the following table.

=============  =======================================  ==============================================
Check          Bad input                                Result
=============  =======================================  ==============================================
Vt share       every RVT cell swapped to SLVT           FAIL, SLVT 72.6% of 41,524 cells, exit 1
Clock tree     a tree built from ``BUFx2`` only         FAIL, clk 568.7 ps, clk_axil 551.7 ps, exit 1
Stage slack    every LVT and SLVT cell swapped to RVT   FAIL, negative in p01 to p17, worst -472.3 ps
Scan shift     chain 3 one flop short, chain 5 with     FAIL, 2 of 8 chains differ from the list
               its inversion flipped in the list
Reset X        resets never asserted (``+skip_reset``)  FAIL, every control output unknown
Floorplan      line buffer bank 2 flipped to FN         FAIL, orientation FN where N is wanted
=============  =======================================  ==============================================

On the routed layout of run 003 (``make checks CHECK_DB=build/pnr/final.odb``)
every check passed, with parasitics extracted from the routed wires:

.. code-block:: text

   vt share: PASS, SLVT 10.4% of 43264 cells in final (limit 35%), LVT 25.2%, RVT 64.4%
   clock tree: PASS, clk 173.6 ps, skew 35.7 ps, clk_axil 156.6 ps, skew 0.4 ps, skew both 35.7 ps
   stage slack: PASS, worst 64.6 ps at p14 over 17 stages in final
   SCAN-SHIFT PASS: 8 chains, 7288 flops, 1982 shift cycles
   RESET-X PASS

The clock tree check measures skew as the spread of late arrivals, without
OCV. With OCV (latest late arrival against earliest early one) the spread
was 61.2 ps. The four reset synchronizer flip-flops and the register copies
of the clone stage are off the chains, so their shift is not simulated.
