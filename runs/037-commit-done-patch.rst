.. ============================================================================
.. 037-commit-done-patch.rst           Release 3.1 metal patch, genipap_aqm
.. ============================================================================

===================================================
Run 037: release 3.1, the COMMIT_DONE metal patch
===================================================

1. Change and base
==================

Release 3.1 adds STATUS bit 3 COMMIT_DONE, IRQ_ENABLE bit 3 and the ID
0x4151_4D03 (specification section 13) to release 3.0 after its tape-out,
in the metal layers alone, on release 3.0's own spare cells. This record
covers ``genipap_aqm`` (configuration ``genipap_aqm_eco``) and the patch
method that both levels share, from run 037 (SIGNOFF FAIL on setup) to
run 039 (SIGNOFF PASS). The derivative's results are in run record 038.

The base is release 3.0's layout, built from commit cfe0b84 into
``build/genipap_aqm_eco/release_3.0`` by ``make release-3.0``. One rebuild
in this work (396 s) gave a final DEF equal to release 3.0's by checksum:

.. code-block:: text

   release 3.0: build/genipap_aqm_eco/release_3.0/pnr/final.def from commit
   cfe0b847f29d9689fa76ececd2a764edebe944d2 equals release 3.0's final DEF
   (md5 9430540682694dcc446fb4adf748fab4)

2. Reference netlist and patch
==============================

The reference netlist is release 3.0's synthesized netlist with the 632
cells of ``u_registers`` replaced by the 813 cells of the patched unit
built alone. 101 loads of the base moved to the new unit's ports, 4
inverters match a port to a base net of the opposite polarity, and 6
top-level cells that fed only the old unit went. Every register, macro
input and output of the result equals a synthesis of the patched RTL on
65,536 patterns (``flow/eco_reference.py``).

The rectification (``flow/eco_rectify.py``) found 3 new registers and 3
registers whose next state changes: ``irq_register`` and bits 0 and 3 of
the read data register. Each gets a table over the fewest layout nets that
determine it, found by simulation and proved by SAT, with 28 of the
prover's counterexamples taken back into the patterns:

==================================  =======  =================================================
Patch output                        Inputs   Layout nets read
==================================  =======  =================================================
``irq_register``                    4        its old data net, the register reset, new bits 3
read data bit 0                     4        its old data net, read address decode
read data bit 3                     7        its old data net, decode, new STATUS/IRQ_ENABLE bits
``status[3]`` (new)                 7        CONTROL bit 0 and its next value, clear, resets
``irq_enable_register[3]`` (new)    4        write decode, write data bit 3, register reset
``clear_request[3]`` (new)          5        write decode, write data bit 3, register reset
==================================  =======  =================================================

Mapped onto the spare kinds for the inputs' arrival times in the base,
the patch is 36 cells (14 INV, 6 NAND2, 6 NOR2, 5 AOI21, 3 AO22, 1 OAI21,
1 OAI22) on spares of 6 clusters, with the three new registers on spare
flops of cluster r00c03 behind its ``clk`` gate and its ``clk_axil`` gate.
43 spares are used in all.

3. Trial and route
==================

The trial ahead of routing read:

.. code-block:: text

   Function estimate: setup 17.6 ps at SS on placement wires, through the
   patch 66.1 ps from u_pixel_input/p01_valid$_DFF_P_/QN to spare_r00c03_dff0/D
   Function estimate: hold 7.2 ps at FF on placement wires, through the
   patch 89.6 ps from u_registers/commit_request$_DFFE_PP_/QN to spare_r00c03_dff0/D
   patch trial: pass, setup 17.6 ps against 15.0 less 3.8, hold 7.2 ps against 0.0

The route held 51,627 nets under ``dont_touch`` and routed the 65 touched
ones again, with 0 violations and 0 wiring faults. ``make patch-wires``
found every other net, both supply nets and every component as in the
base:

.. code-block:: text

   patch wires: pass, 51670 nets and 2 supply nets as in the base,
   components unchanged, 65 nets routed by the patch (27 of them the base's)

4. Sign-off (run 037)
=====================

Run 037 is the whole sign-off of ``genipap_aqm_eco`` with ``--record``,
of the layout built from commit 3845a95 and this commit's patch flow, in
29 minutes. Every check passed but setup, by 11.7 ps at one endpoint:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 180 s
         fail setup/func/SS: -0.011687 ns (at least 0), s_axil_araddr[4] to
         u_registers/u_slave/rdata[0]$_DFFE_PP_/D; 1 of 15051 endpoints miss
   PASS  frozen       9 of 9 items passed, 206 s
   PASS  gatesim      24 of 24 items passed, 1327 s
   PASS  equiv        6 of 6 items passed, 1335 s
   PASS  rtl          7 of 7 items passed, 1683 s
   PASS  mutants      2 of 2 items passed, 1704 s
   FAIL  goals        8 of 9 items passed, 0 s
         fail setup_slack_ns: -0.011687 (at least 0.015)
   SIGNOFF FAIL genipap_aqm_eco (not signed off): 28 passed; failed: slack, goals

The frozen check compared the patched layout with the base built from
cfe0b84: base layers, ports, pins, pin order, outline and the layers M8,
M9, V7 and V8 showed 0 changes. The following table gives the figures
before and after the patch, release 3.0's from run 036.

=============================  ===================  ===================
Figure                         Release 3.0          Release 3.1 (run 037)
=============================  ===================  ===================
Cells added, moved, removed    n/a                  0, 0, 0 (0 resized)
Spares used                    0 of 660             43 (36 logic, 3 flip-flops,
                                                    2 clock gates, 2 tie cells)
Nets routed again              n/a                  65 (27 of them the base's)
Setup slack at SS              +20.3 ps             -11.7 ps (read data bit 0)
Hold slack at FF               +7.0 ps              +7.0 ps
Power on the workload          31.27 mW             31.27 mW
Cell area                      7,142.3 um2          7,142.3 um2 (spares included)
Die area                       31,236 um2           31,236 um2
Throughput, record latency     4.80 Gpixel/s, 17    4.80 Gpixel/s, 17
Own checks                     9 of 9               9 of 9
=============================  ===================  ===================

The own checks passed on the patched layout: the scan shift through the 8
chains of 7,409 flip-flops, the used spare flip-flops among them, reset X,
edge reset, clock tree (``clk`` 248.4 ps, skew 27.6 ps), stage slack
(worst +19.5 ps at p03), test enable (75 gates, the two used spare gates
among them), SLVT share 9.3% and the offset rule. The picture shows the
patched area, with the patch's wires only:

.. image:: ../doc/images/genipap_aqm_eco_patch.png
   :width: 600

5. Attempts on setup
====================

The patch missed setup in every attempt, on the read data register, which
the AXI4-Lite read address reaches 1,000 ps after the ``s_axil_aclk``
edge. The register unit sits at the south edge at about y = 5 um, and the
nearest spare clusters stand at y = 16.5 um, 25 um away, the next ones at
y = 43 um. Every patch output therefore reaches its register over 25 to
50 um of wire out and back, on x1 spare cells. The following table gives
the attempts, each a change of method with its reason.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - No.
     - Method
     - Result
   * - 1
     - Release 1.3's rectifier: the reference's cone copied down to the
       layout's nets of equal function
     - 46 cells of the reference, 97 mapped cells, 95 patch inputs; not
       placed
   * - 2
     - Tables over the fewest nets, sum of products, least wire
     - Trial -47.2 ps: the patch loaded release 3.0's ``shadow_load`` net,
       which has 22 ps into the shadow registers' clock gate
   * - 3
     - COMMIT_DONE from CONTROL bit 0 and its next value (E6), mapping for
       the inputs' arrivals, table split on its latest input, critical
       outputs first on the spares
     - Trial +15.7 ps; routed, read data bit 0 at -11.8 ps in the router's
       own timing
   * - 4
     - Spare buffers beside the drivers of nets under 250 ps of slack
     - Trial -20.7 ps, then -0.5 ps on read data bit 3, whose decode took
       six patch levels
   * - 5
     - Least sums of products with unreachable rows free, buffer floor
       40 ps
     - Trial +17.6 ps; routed, read data bit 0 at -11.7 ps at sign-off
       (this run)
   * - 6
     - Read data bits 0 and 3 clocked through a spare buffer
     - Trial hold -19.5 ps at FF (``height_register[2]`` to read data bit
       0); dropped
   * - 7
     - Outputs that take over a register's data pin take their spares
       first, the nearest clusters, since their path was closed in the base
       and now carries the patch's wires out and back
     - Read data bit 0 moves from cluster r01c02 (43 um north) to r00c02
       and r00c03; routed, +17.3 ps in the router's timing (run 039)

The trial was also mended: a base net that the patch loads kept its old
wire in the trial's session, which the placement estimate passes over,
so that the net was timed on its pin loads alone. With its wire taken
off, the trial reads read data bit 0 at +26.3 ps, still 38 ps above the
sign-off's -11.7 ps, against the 3.8 ps offset measured on release 1.2.
The trial's placement estimate does not foresee the detours of the
patch's long nets, so that its offset is not a safe margin for a patch
whose nets cross 25 um or more.

Attempt 7 closed the level: run 039 below.

The trial's offset was later found to come from a fault of the trial,
not from the router's detours. The trial takes the base's extracted
wires for every net the patch leaves alone, and drops those of the nets
it touches. It compared the database's names, which escape the divider
of a unit's net (``u_registers\/u_slave\/_006_``), with the SPEF's,
which do not, so that every touched net inside a unit kept the base's
wire without the patch's branch. Mended, and with the placement estimate
taken from the extraction rules' layer RC, which came within 4% of the
extraction on release 3.0's routed nets of 20 to 60 um where the
platform's single wire RC put 5 to 20% more, the trial reads attempt 7's
patch at +5.3 ps (read data bit 3), 15.1 ps below run 039's sign-off.
That is the offset that the trial now allows for (``eco/settings.tcl``).

6. Sign-off (run 039)
=====================

Run 039 is the whole sign-off of ``genipap_aqm_eco`` with ``--record`` on
attempt 7's layout (commit c5d82b8's flow), in 29 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS genipap_aqm_eco: 30 passed

The frozen check showed 0 changes to the base layers, ports, pins, pin
order, outline and M8, M9, V7 and V8 of the base built from cfe0b84.
Equivalence against the reference netlist, ``rtl`` against the patched
RTL, the bench on both netlists and the mutants passed. The main figures
are in ``runs/signoff.csv`` and the records in
``doc/records/genipap_aqm_eco``. The router's own timing of the layout
read read data bit 3 at +21.7 ps and bit 0 at +17.3 ps. The layout was
built again from the committed flow on a new machine in this work, with
the same router timing at both bits and the wire check passing (51,671
nets as in the base, 65 routed by the patch).

=============================  ===================  ===================
Figure                         Release 3.0          Release 3.1 (run 039)
=============================  ===================  ===================
Cells added, moved, removed    n/a                  0, 0, 0 (0 resized)
Spares used                    0 of 660             43 (36 logic, 2 tie
                                                    cells, 3 flip-flops, 2
                                                    clock gates); the spare
                                                    record marks 41 used
Nets routed again              n/a                  65 (29 of them the base's)
Setup slack at SS              +20.3 ps             +20.4 ps
Hold slack at FF               +7.0 ps              +7.0 ps
Power on the workload          31.27 mW             31.27 mW
Cell area                      7,142.3 um2          7,142.3 um2 (spares included)
Die area                       31,236 um2           31,236 um2
Throughput, record latency     4.80 Gpixel/s, 17    4.80 Gpixel/s, 17
=============================  ===================  ===================

The own checks (``make checks``) passed 9 of 9 on run 039's layout
rebuilt from the committed flow: scan shift, reset X, edge reset, clock
tree, stage slack, test enable, SLVT share and the offset rule.

7. Testbench changes
====================

The bench patch (``eco/tb.patch``) adds the COMMIT_DONE checks to the run
``registers``, since the design check allows twelve runs and the bench has
twelve. Every run takes a copy after its core reset, so that STATUS reads
bit 3 set from the first frame on (E2). The following lines of
``tb/genipap_aqm_tb.sv`` changed their expected values, with their line
in release 3.0. No check was removed or loosened.

=====  ===========================================  ===========================================
Line   Release 3.0                                  Release 3.1
=====  ===========================================  ===========================================
47     ``IdValue = 32'h4151_4D02``                  ``IdValue = 32'h4151_4D03``
1224   STATUS ``StatusFrameDone`` after frame 0     ``StatusFrameDone | StatusCommitDone`` (0xC)
1401   clear of STATUS with 0x7                     clear with 0xF, the compare with 0 unchanged
1799   IRQ_ENABLE of all ones reads 0x7             reads 0xF
1841   STATUS 0x7 after errors and frames           0xF
1846   interrupt loop over bits 0 to 2              bits 0 to 3
1861   STATUS 0x7 across a core reset               0xF
1868   STATUS 0x7 after a W1C of 0                  0xF
1870   STATUS 0x7 after a W1C without strobes       0xF
1871   W1C of unused bits 0xFFFF_FFF8               0xFFFF_FFF0 (bits 31:4)
1872   STATUS 0x7 after that write                  0xF
1874   STATUS 0x6 after a W1C of TLAST_ERROR        0xE
1877   STATUS 0x2 after a W1C of FRAME_DONE         0xA
1883   STATUS 0x0 after a W1C of TUSER_ERROR        0x8
=====  ===========================================  ===========================================

Four ``expect_irq`` messages name the STATUS value now read (lines 1866,
1875, 1879, 1881 and 1884), with their expected levels unchanged. The new
checks fail on release 3.0's RTL (the ID), on a copy of the patched RTL
whose bit sets on every copy (the commit swept across the copy's cycle),
and on ten other broken copies, each at its own check. The sign-off's
mutants caught 30 of 30 mutants on the data and 19 of 20 on control, the
survivor ``p06_last`` of release 3.0 as before.

8. Not checked
==============

The views of the patched layout were written and not read back by
``make views-check``. The trial's hold repair with spare buffers was not
needed and is not written. The clean clone release run of all four
configurations was not run.
