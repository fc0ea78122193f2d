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
33 counterexamples (34 with attempt 6's rectification). Attempts 1 to 5 mapped it to 38 logic cells (16 INV,
7 NAND2, 7 NOR2, 4 AOI21, 2 AO22, 1 OAI21, 1 OAI22) and 2 tie cells, 45
spares in all. Release 3.1 (attempt 6 below) maps it to 34 logic cells
(13 INV, 8 NAND2, 5 NOR2, 3 AO22, 3 AOI21, 1 OAI21, 1 OAI22) and 2 tie
cells, with the new registers on spare flops behind a ``clk`` gate and a
``clk_axil`` gate, 39 spares in all: COMMIT_DONE stands on
``spare_r02c03_dff0`` and the two ``clk_axil`` registers on cluster
r01c03.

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
       seed's layout. Run 040's equivalence failure on this patch was
       first taken for a fault of the buffering, and came from the
       reference netlist's register names (section 3). The buffering is
       off (``patch_input_reach`` 0) for the moved wire
   * - 6
     - As 4, and two changes to the patch's logic (``patch_late_window``
       150 ps, ``patch_absorb``). Inputs that arrive within 150 ps of an
       output's latest input count as latest, and two or more of them
       leave the output's table whole, not split on the latest alone.
       An output's latest net whose only loads are the register pins
       that the output takes over is read at its driver's inputs
     - Trial +6.8 ps (COMMIT_DONE); routed with the second seed (the
       first moved a held wire), router +18.6 ps at COMMIT_DONE, read
       data bit 3 +26.2, bit 0 +34.4. Whole sign-off (runs 042 and 043,
       section 4): setup +25.0 ps at SS on a base path, read data bit 3
       +31.7, bit 0 +38.9; every check passes but one undecided point of
       the equivalence. This is release 3.1 of the derivative
   * - 6a
     - As 6, and base inputs up to six cells before an output's latest
       base input weigh the chain weight times those cells in the choice
       of spares
     - Trial +8.8 ps; router COMMIT_DONE +57.6, read data bit 3 +15.0,
       bit 0 +25.0. Dropped: the address decode nets before read data's
       latest inputs outweighed the read data chains
   * - 6b
     - As 6a, and a driver taken in with up to 14 nets (read data bit
       3's AO32)
     - Trial -7.5 ps; router read data bit 3 +63.4, COMMIT_DONE +70.4,
       bit 0 -16.0, its AOI21 at r01c04, 25 um off, as r01c03's were
       taken. Dropped
   * - 6c
     - As 6b without 6a's weights
     - Routed at all six seeds, each moving a held base wire; the last
       seed's layout read bit 0 -18.5 ps and COMMIT_DONE -48.5 ps.
       Dropped

What limited attempts 1 to 5, and what attempt 6 changed:

* COMMIT_DONE's data reads CONTROL bit 0's terms and the register reset
  term, which lie on one base chain: the reset term (``_0414_``, an x1
  NAND2) feeds two x1 inverters, an AOI21 and an OA21 before it becomes
  CONTROL bit 0's term ``_0416_``, which feeds ``_0424_``. The patch's
  39 um branch on the reset term made ``_0416_`` 137 ps later than in
  the base in attempt 4's routed layout (686 to 823 ps). The table was
  split on its latest input by the base's arrivals, ``_0424_``, and
  ``_0416_``, 130 ps earlier in the base, passed five levels of the
  patch (AOI21, NAND2, INV at r01c04, AOI21, INV). With the window both
  count as latest and the table is mapped whole: COMMIT_DONE's patch is
  two levels (NOR2 and AO22, or AOI21 and AO22), and the path read
  -17.2 ps before and +18.6 ps after in the router's timing.
* Read data bit 0's base path ended in an AO21 (``remap4161``) whose only
  load was the register's data pin, followed by the patch's two-level
  OR. Taken in, the AO21's inputs feed an AOI21 and an inverter of the
  patch, one level fewer (router +2.8 to +34.4 ps).
* The trial reads attempt 6's COMMIT_DONE path 11.8 ps below the router
  (+6.8 against +18.6 ps) where it read attempt 4's 21.6 ps above it;
  the offset of 15.1 ps is a measured figure of one patch, not a bound.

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

Attempt 5's setup was +4.1 ps at SS, as the router read. Run 040's
record first took its equivalence failure for a fault of attempt 5's
buffering of far base inputs. Run 042 (section 4) failed in the same way,
on the same 609 registers, ``irq`` and the four macro inputs, with
attempt 6, which buffers no input, while ``rtl`` passed: the failure lay
in the reference netlist, not in either patch. The buffering stays off
for attempt 5's other fault, the held base wire that it moved at every
seed.

4. Runs 041 to 044
==================

Run 041 is a clean clone of commit e5f6ef2 (attempt 4 as the
derivative's release 3.1), built from an empty build folder by ``make
signoff SIGNOFF_FLAGS="--release -j 10"``. It signed off the first three
configurations at the release bars, each with its own checks 9 of 9, and
was stopped before the fourth, which attempt 6 had by then replaced:

.. code-block:: text

   SIGNOFF PASS genipap_aqm: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS genipap_aqm_sq: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS genipap_aqm_eco: 31 passed; not applicable: antenna, levels, faults

The clone stood without the locked limits beside it when the run began,
so the first two levels ran without ``lock``; they were put beside it
while the second level was built, and ``genipap_aqm_eco`` ran it. The
three levels took 2 hours 14 minutes, while other runs shared the
machine.

Run 042 is the whole sign-off of attempt 6 with ``--record``. Every
check but ``equiv`` passed: setup +25.0 ps at SS on a base path (read
data bit 3 +31.7 ps, bit 0 +38.9 ps, COMMIT_DONE's flip-flop not among
the worst 10), hold +6.7 ps at FF, 31.42 mW, 7,285.7 um2, goals 9 of 9,
frozen 9 of 9, and ``rtl`` against the patched RTL.

.. code-block:: text

   FAIL  equiv        3 of 6 items passed
         fail outputs: 1 of 144 outputs differ from the synthesised netlist: irq
         fail registers: 609 of 7488 registers' next states differ
         fail macros: 4 of 834 macro inputs differ
   SIGNOFF FAIL genipap_aqm_sq_eco (not signed off): 29 passed; failed: equiv

The check's list of points that were not proved named registers of
``u_registers`` as found in one netlist only, although both hold them:
the reference takes the register unit from a synthesis of that unit
alone, whose register names carry other kinds (``frame_width[5]$_SDFFE_PP1P_``
against the layout's ``frame_width[5]$_DFFE_PP_``). Given the base's
names, the 609 registers, ``irq`` and the macro inputs are proved equal
(below), so the failure came from pairing by name. ``genipap_aqm``'s reference has the same names and its check
paired them all (runs 039 and 041). The reference now gives each register
of the unit that the base has too the base's instance name (186 at each
level, 158 renamed), and every net that it matches across the two
netlists by patterns is proved equal by SAT before it is taken (none was
refused at either level). ``genipap_aqm``'s patch, plan and mapping
constraints made from the renamed reference equal those of run 039 byte
for byte, and the derivative's layout is unchanged.

With the renamed reference, the check passes 5 of its 6 items on
attempt 6's layout and leaves one register undecided:

.. code-block:: text

   ERROR equiv        5 of 6 items passed
         error registers: 1 of 7498 registers' next states are undecided: spare_r00c03_dff_axil0

``spare_r00c03_dff_axil0`` is a spare flip-flop that the patch leaves
unused: its data is the cluster's tie-low net, its clock comes through
the cluster's spare ``clk_axil`` gate (enable tied high), and its output
reaches only the scan input of read data bit 16. Naming the three new
registers as the layout names them did not change the verdict, and
release 3.0's layout against its own synthesized netlist passes the same
check. The cause was not found in this work. The point stays open in
``signoff/pending`` (``genipap_aqm_sq_eco:equiv:registers``).

Run 043 is the whole sign-off of attempt 6 with ``--record`` on the
renamed reference (commit ba7102a). It ends open on the one undecided
point, which ``signoff/pending`` holds, with every other check passing and
the same figures as run 042:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed
         error registers: 1 of 7498 registers' next states are undecided: spare_r00c03_dff_axil0
   PASS  goals        9 of 9 items passed
   SIGNOFF OPEN genipap_aqm_sq_eco (not signed off): 29 passed; open: equiv;
   not applicable: antenna, levels, faults, record
   figures: setup_slack_ns=0.025016 hold_slack_ns=0.006669 power_mw=31.422
   cell_area_um2=7285.7 die_area_um2=29636 bench_gpixels_per_s=4.8017
   bench_record_latency_cycles=17 synth_cells=41898
   checks: 9 passed, 0 failed

The layout's own equivalence, ``make equiv-final
LEVEL=genipap_aqm_sq_eco``, which the flow runs on every routed layout,
proves the routed netlist equal to the reference with the team's
equivalence checker: 16,108 of 16,108 compare points, 7,533 registers in
the reference and 7,670 in the layout, the unused spares included. It
stands in for the undecided point, as the pending row says.

The own checks passed 9 of 9: scan shift through 8 chains of 7,574
flip-flops with the used spares, reset X, edge reset, clock tree (clk
276.9 ps, skew 54.9 ps), stage slack (worst +17.9 ps at p09), test enable
(92 of 92 clock gates), SLVT share and the offset rule. The views of the
patched layout were read back: ``make views-check`` 0 of 4 readings
failed, ``make views-arcs`` 0 of 2 corners failed, ``make views-access``
passed with 0 router violations; the same three passed on
``genipap_aqm_eco``'s patched layout.

The following table gives the derivative's figures before and after the
patch.

=============================  =====================  =====================
Figure                         Release 3.0 (run 036)  Release 3.1 (run 043)
=============================  =====================  =====================
Cells added, moved, removed    n/a                    0, 0, 0
Spares used                    0                      39: 34 logic cells,
                                                      3 flip-flops, 2 gates
Nets routed again              n/a                    66
Setup slack at SS              +24.6 ps               +25.0 ps
Hold slack at FF               +6.7 ps                +6.7 ps
Power on the workload          31.42 mW               31.42 mW
Cell area                      7,285.7 um2            7,285.7 um2
=============================  =====================  =====================

The picture of the patched area, ``doc/images/genipap_aqm_sq_eco_patch.png``,
is attempt 6's.

Run 044 is the whole sign-off of ``genipap_aqm_eco`` with ``--record`` on
its renamed reference. It passed, with every figure equal to run 039's,
and its own checks passed 9 of 9:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS genipap_aqm_eco: 30 passed; not applicable: antenna, levels, faults, record
   figures: setup_slack_ns=0.020414 hold_slack_ns=0.006988 power_mw=31.274
   cell_area_um2=7142.3 synth_cells=40730
   checks: 9 passed, 0 failed

Its layout, built on this machine from the committed flow, equals the one
that run 041 built from a clean clone (final DEF, connection list and
spares used compared byte for byte), and its records equal the committed
ones.

5. Run 045
==========

Run 045 is the sign-off's equivalence alone (``--only equiv``, sign-off
1.6d) on ``genipap_aqm_sq_eco`` rebuilt from a clean clone of commit
b075d05 beside the locked limits (``make release-3.0 patch-wires gds
LEVEL=genipap_aqm_sq_eco``). The patch and its trial came out as in run
043 (36 patch cells, trial setup +6.8 ps at SS and hold +8.3 ps at FF),
and the check again left the same register undecided, so the ``tool:``
row in ``signoff/pending`` stands:

.. code-block:: text

   error registers: 1 of 7498 registers' next states are undecided: spare_r00c03_dff_axil0
   SIGNOFF PARTIAL genipap_aqm_sq_eco (not signed off): 0 passed; open: equiv

Release 3.2 builds both levels in all layers with the commit interrupt
(run record 046), so the patched levels are no longer built from later
commits.

6. Not checked
==============

The clean clone release run of all four configurations with attempt 6
and the renamed reference was not run: run 041 covers the first three at
commit e5f6ef2, before the reference changed.

CI (``.ci/run``, with the entry checks of both patched configurations on
the patched RTL and their mutants) passed on a clean clone of commit
24bef20 in 18 minutes 22 seconds; the later commits change only run
records.
