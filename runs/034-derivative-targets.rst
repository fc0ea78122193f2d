.. ============================================================================
.. 034-derivative-targets.rst          Derivative's full pass and targets
.. ============================================================================

==================================================================
Runs 033 and 034: the derivative laid out in full and signed off
==================================================================

1. First full pass (run 033)
============================

The derivative was laid out in full for the first time at commit 622de06
by the shared flow: scan swap and eight chains stitched by place, spare
clusters, the clock trees of ``clk`` and ``clk_axil``, repair, global and
detailed routing, the routed ECO, threshold recovery, fill and the GDS.
The flow took 7 to 8 minutes on four threads, eight for detailed routing. Its
whole sign-off, in modes ``func`` and ``shift``, gave ``SIGNOFF FAIL`` with
28 checks passed and three failed:

- ``goals``: setup +12.5 ps at SS, under the 15 ps goal (run 034's
  record on setup);
- ``rebuilt``: no committed records of the derivative yet;
- ``record``: no recorded figures of the derivative yet.

Every other check passed, among them ``gatesim`` (24 of 24, on the
synthesized and the final netlist), ``slack``, ``drc``, ``lvs``, ``ir``,
``power`` and ``mutants``. The map inputs' hold buffers and the ECO's hold
are in runs 033's records on map macro hold and on the ECO's hold floor.

2. Closure (run 034)
====================

Run 034 is the layout of commit 1b31900, with the ECO's useful skew, and
its whole sign-off with ``--record``, which wrote the derivative's 19
figures into ``runs/signoff.csv``. It passed:

.. code-block:: text

   SIGNOFF PASS genipap_aqm_sq: 30 passed; not applicable: frozen, antenna, levels, record

``antenna`` has nothing to judge, since the kit has no antenna rules, and
``levels`` none, since no macro is a hardened block. ``record`` only wrote
its figures in this run. The own checks passed 9 of 9 on its final
database, with the floorplan check and the final equivalence.

3. Targets
==========

The following table gives release 2.0's targets with the derivative's
figures from run 034, and the check that gave each.

===============================  ======================  ==============================  ========================
Target                           Limit                   Run 034                         Check
===============================  ======================  ==============================  ========================
Setup at SS, 833 ps              at least +15 ps         +24.6 ps, TNS 0                 sign-off ``slack``,
                                                                                         ``goals``
Hold at SS and FF                no negative slack       +25.7 ps at SS, +6.7 ps at FF   sign-off ``slack``
Shift mode, 100 MHz              no negative slack       setup +8,455 ps, hold +6.7 ps   sign-off ``slack``
Stage slack at SS                no stage negative       worst +20.0 ps at p08           ``make stage-slack``
Insertion delay                  350 ps ``clk``,         276.8 ps, 241.5 ps              ``make clock-tree``
                                 420 ps ``clk_axil``
Clock skew                       at most 80 ps           54.9 ps (``clk`` and both)      ``make clock-tree``
SLVT share                       at most 35% of cells    9.0%                            ``make vt-share``
Power on the workload            at most 33.0 mW         31.42 mW (SRAMs 14.99 mW,       sign-off ``goals``
                                                         an estimate)
Static IR drop                   at most 2% per rail     0.44% (estimate)                sign-off ``ir``
Routing layers                   signals M1 to M7        M2 to M7, no wire on M1, M8     sign-off ``routing``
                                                         or M9
DRC, LVS, antennas               as a stock block        0 markers, LVS clean, no        sign-off ``drc``,
                                                         antenna rules in the kit        ``lvs``, ``antenna``
Spare cells                      about 1.5%, within      644 (1.4%) in 24 clusters,      spare cell record
                                 20 um of every unit     every unit within 20 um
Cell area                        at most 7,600 um2       7,285.7 um2                     sign-off ``goals``
Die area                         29,630 to 29,640 um2    29,635.9 um2                    sign-off ``goals``
Record latency                   at most 17 cycles       17 cycles                       sign-off ``goals``
Throughput                       at least 4.78           4.80 Gpixel/s                   sign-off ``goals``
                                 Gpixel/s
Test enables                     every gate on           92 of 92 gates, 28 of them      ``make test-enable``
                                 ``scan_en``             spare
Scan                             8 chains                946 or 947 flops a chain,       ``make scan-shift``
                                                         7,574 in all, no copies
Reset                            no control output       none unknown                    ``make reset-x``
                                 unknown after reset
Equivalence                      final netlist equal     proved, 1,050 points            ``make equiv-final``,
                                 to the RTL                                              sign-off ``equiv``
===============================  ======================  ==============================  ========================

The function checks on the derivative's RTL gave lines 99.9% and branches
99.5% of coverage, and the bench caught 30 of 30 mutants and 19 of 20 in
control logic. The survivor is ``u_edge_motion.p06_last`` stuck at 1 in
core reset, as at ``genipap_aqm``, which the own edge reset check covers
(``doc/checks.rst``, section 4.6).

4. ``genipap_aqm`` again (run 035)
==================================

The flow's clock tree and ECO scripts and the settings changed for the
derivative, each new step off unless a level turns it on. ``genipap_aqm``
was rebuilt from an unchanged synthesis through the whole flow on them,
and its final DEF equalled release 2.0's (run 029's build) byte for byte.
Its whole sign-off, with its own checks, was run again on commit 7942343's
sources:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS genipap_aqm: 31 passed; not applicable: antenna, levels, faults
   checks: 9 passed, 0 failed

Its figures equal run 029's: setup +20.3 ps at SS, hold +7.0 ps at FF,
31.27 mW, 7,142.3 um2, with the frozen boundary of release 1.0 kept (4 of 4
items) and the records rebuilt equal to the committed ones.

5. CI
=====

CI now runs ``coverage`` and ``mutants`` on the derivative too. Each
level's entry checks (``lock``, ``design``, ``bench``, ``coverage``,
``mutants``) and each level's flow through scan stitching run as four jobs
side by side after the model test, both levels' bench and the tops check.
Alone at ``-j 4``, ``mutants`` took 718 s on the derivative and 681 s on
``genipap_aqm``, and ``coverage`` 234 s and 184 s. In CI the two
``mutants`` checks took 573 and 582 s side by side, and the entry checks
outlast both flows. CI passed on a clean clone of commit cfe0b84 in
14 min 4 s, so both levels' mutants fit and no check was moved out.

6. What was not run
===================

The views of the derivative were written by ``make views`` and read back
after run 034 (``make views-check``, ``views-arcs`` and ``views-access``
passed), and are not committed, as ``genipap_aqm``'s are not, since they
hold netlists and parasitics. The clock gating table has no section for
the derivative.
