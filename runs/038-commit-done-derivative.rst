.. ============================================================================
.. 038-commit-done-derivative.rst      Release 3.1 metal patch, derivative
.. ============================================================================

======================================================
Run 038: release 3.1 on the square derivative
======================================================

1. Base and patch
=================

The square derivative takes release 3.1 by the method of run record 037,
on its own release 3.0 layout (configuration ``genipap_aqm_sq_eco``). Its
base, built from commit cfe0b84 by ``make release-3.0
LEVEL=genipap_aqm_sq_eco``, equals release 3.0's final DEF:

.. code-block:: text

   release 3.0: build/genipap_aqm_sq_eco/release_3.0/pnr/final.def from commit
   cfe0b847f29d9689fa76ececd2a764edebe944d2 equals release 3.0's final DEF
   (md5 4ea2e57dc92a2950b7cab79c63d3f035)

The reference netlist replaces the 622 cells of ``u_registers`` by the 813
of the patched unit built alone, with 104 base loads moved, and equals a
synthesis of the patched RTL in all 7,469 registers, 828 macro inputs and
152 outputs on 65,536 patterns. The rectification gave the same six
outputs as at ``genipap_aqm``, from 4 to 8 layout nets each, proved with
33 counterexamples. Mapped, the patch is 38 logic cells (16 INV, 7
NAND2, 7 NOR2, 4 AOI21, 2 AO22, 1 OAI21, 1 OAI22) and 2 tie cells, with
the new registers on spare flops behind a ``clk`` gate and a ``clk_axil``
gate; 45 spares are used in all. In release 3.1 (attempt 4 below)
COMMIT_DONE stands on ``spare_r02c03_dff0`` and the two ``clk_axil``
registers on cluster r01c03.

2. Attempts on setup
====================

The derivative's register unit spans x = 87 to 136 um and y = 2 to 69
um, and the clusters nearest it are r01c03 (99.8, 45.8), r00c03 and
r00c04 (y = 18.8) and r02c03 (y = 72.8). Each cluster holds three
inverters, two NAND2 and two NOR2 among its 26 to 31 cells, and the patch
needs 16 inverters, so its cells spread over several clusters. Every
attempt below ran on the same reference, rectification and mapping; the
trial figures are those of the mended trial (run record 037, section 5)
unless said otherwise, and "router" is the router's own timing of the
routed layout at SS with extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 4 46 50

   * - No.
     - Method
     - Result
   * - 1
     - Run record 037's method at attempt 7: new registers on the spare
       flops nearest the unit's centre (r01c03), outputs that take over a
       register's data pin first
     - Old trial +9.3 ps, mended trial -47.4 ps; routed, router -69.7 ps
       at COMMIT_DONE's flip-flop, read data bit 3 -31.1 ps, bit 0
       +7.9 ps. COMMIT_DONE reads the register reset term, whose x1
       drivers (an inverter with 11 loads, a NAND2 with 4) took the
       patch's branch 55 um across the unit, and its inverters stood at
       r01c04 and r01c02, 26 um off
   * - 2
     - A base net read more than 30 um from its driver, other than an
       output's latest input, through a spare buffer beside the driver
     - Trial -45.7 ps: the nearest spare buffer stood 20 um from the
       reset term's driver, so the branch stayed long; not routed
   * - 3
     - New registers beside the driver of the latest base net that their
       data reads (COMMIT_DONE to r02c03, beside the CONTROL bit 0 terms)
     - Trial: COMMIT_DONE +45.0 ps, read data bit 3 -35.4 ps, its OR at
       r01c04 as r01c03's NOR2s were taken; not routed
   * - 4
     - As 3, and the nets of each output's latest chain weigh 8 times
       more in the choice of spares (4 times: trial -3.4 ps)
     - Trial -2.5 ps (bit 0), bit 3 +8.1, COMMIT_DONE +4.4; routed with
       the second seed (the first moved a held wire), router -17.2 ps at
       COMMIT_DONE, bit 3 +16.3, bit 0 +2.8. This is release 3.1 of the
       derivative; its whole sign-off was not run (section 3)
   * - 5
     - As 4, with attempt 2's buffers
     - Trial +1.5 ps; routed at all six seeds, and each moved one held
       base wire (a via beside a base pin of ``net850`` or
       ``u_registers/u_slave/_018_`` by 36 nm), which the wire check
       fails, so it is no metal-only patch of release 3.0. The router
       read +4.1 ps at bit 0 and +12.4 ps at COMMIT_DONE on the last
       seed's layout. Run 040 then found this patch not equivalent to
       the reference (section 3): the far-input buffering is faulty as
       written, and it is off (``patch_input_reach`` 0)

What limits the level:

* COMMIT_DONE's data reads the register reset term through base cells of
  drive 1, which the patch loads from 40 to 55 um away. Attempt 2's
  buffer could not stand closer than 20 um to the driver.
* Read data bit 0's base path keeps about 29 ps of setup slack at SS, and
  the spare kinds give the new OR two levels (NOR2 and inverter), which
  cost 30 ps beside the register. No placement gives it 15 ps.
* The trial read COMMIT_DONE's path 21.6 ps above the router and bit 3
  8.2 ps below it, so that the trial alone cannot tell 15 ps here.

A base with an OR-type spare kind (AO21 or OR2) in each cluster, and a
cluster inside the register unit, would take this patch.

The level is listed in ``patch_open_levels`` of ``eco/settings.tcl``, so
that its best attempt is routed although the trial misses its gate, and
it stays open in ``signoff/pending`` (E5).

3. Run 040
=====================

Run 040 was meant as the whole sign-off of attempt 4 with ``--record``
(``make signoff LEVEL=genipap_aqm_sq_eco``). Attempt 5 had been tried by
hand in the same build folder, and the assignment stage, which is redone
when its inputs change, found its inputs unchanged and kept attempt 5's
connection list. Run 040 therefore routed and signed off attempt 5 (the
wire check failed at seed 0 and passed at a later seed), and failed:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed (records of the earlier layout)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row
         genipap_aqm_sq_eco:slack: remove the row
   FAIL  equiv        3 of 6 items passed
         fail outputs: 1 of 144 outputs differ from the synthesised netlist: irq
         fail registers: 609 of 7488 registers' next states differ
         fail macros: 4 of 834 macro inputs differ
   open  goals        setup_slack_ns: 0.004133 (at least 0.015)
   SIGNOFF FAIL genipap_aqm_sq_eco (not signed off): 26 passed;
   failed: equiv, slack, rebuilt; open: goals

Attempt 5's setup was +4.1 ps at SS, as the router read, but the patch
is wrong: its buffering of far base inputs breaks the function, which
the trial and the wire check do not see and the sign-off's equivalence
does. The cause was not found in this work; the option stays off.

Release 3.1 of the derivative is attempt 4, whose whole sign-off was not
run in this work. Its figures are the router's own timing (section 2),
and ``signoff/pending`` holds its setup. Its records in
``doc/records/genipap_aqm_sq_eco`` are still those of attempt 1's layout
(run 038), and the picture of its patched area is attempt 1's.

4. Not checked
==============

The whole sign-off, the own checks and the records of attempt 4 were not
run. The views of the patched layout were written and not read back. The
clean clone release run of all four configurations was not run.
