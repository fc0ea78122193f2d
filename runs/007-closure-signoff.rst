.. ============================================================================
.. 007-closure-signoff.rst             Closure runs 007 and 008, clean builds
.. ============================================================================

======================================================
Runs 007 and 008: closure from clean builds, both PASS
======================================================

1. Changes since run 006
========================

The RTL stayed frozen at a434be7. The locked limits gained a goal on the
die area (31,230 to 31,240 um2), which the outline of the RTL freeze meets
at 31,236 um2. The flow changed in two places.

The clone stage now splits every candidate in a trial, buffers the new
nets for slew and load only, and keeps a split only where the register's
worst slack improves by the split alone. The trial results are given in
the following table (slack in ps at SS, estimated from placement).

=======================================  =====  ======  ======  ======  ======
Register                                 Loads  Copies  Before  Split   Kept
=======================================  =====  ======  ======  ======  ======
``u_intra/p07_subtract[1]`` to ``[7]``   566    3       39.6    -31.3   no
                                         to             to      to
                                         574            59.7    42.0
``u_intra/p07_first_row``                2,785  17      75.7    74.0    no
``u_normalize/strength_latched[0]``      71     1       60.0    70.9    yes
``u_normalize/strength_latched[4]``      71     1       81.0    78.3    no
=======================================  =====  ======  ======  ======  ======

Each ``p07_subtract`` register lost 8 to 83 ps by its split. Its original
keeps the group nearest to it, and that group of about 143 loads is driven
worse by a slew-only buffer tree than by the timing-driven tree that it
replaced. ``p07_first_row`` was split for its load spread into 18 groups of
about 155 loads, each copy at the centre of its group, and its worst path
moved from 75.7 to 74.0 ps: that path is set by the logic behind the
first level of the tree, not by the register's net. Both are left to
timing repair. Run 005's gains of 17 to 35 ps on these registers came from
the repair that follows the split, with its 45 ps margin, which the stage
still runs. The full record is ``doc/records/clone_registers.rst``.

The ECO stage now extracts the routed wires before it reads the
constraints, and repairs hold below a floor of 6 ps to 10 ps (section 3).

2. Run 007
==========

Run 007 built the layout of commit 1717811 from an empty build folder
(``make gds``, 3.5 minutes), then ran ``signoff run
signoff/genipap_aqm.toml --record``. It passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS genipap_aqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst hold was 3.6 ps, at FF in ``shift``, on ``scan_in[1]`` to the
scan input of ``u_intra/u_residual_columns/p08_coefficient[678]``, against
11.3 ps in run 005. The ECO stage had seen 0.5 ps of hold elsewhere and
had judged the scan inputs safe, because it read the constraints before
the routed wires: the port budgets then counted from a mean clock arrival
without wire delay. A parent's flat timing reads hold inside a block 4 to
6 ps worse than the block's own timing, so 3.6 ps was too little to hand
off.

3. Run 008
==========

The ECO stage now reads the constraints after the extracted wires, as the
sign-off does, and repairs every endpoint under 6 ps of hold at SS or FF to
10 ps. On the routed database it added 776 hold buffers and resized 98
cells, in 29 seconds, and the detailed router left no violation.

Run 008 built commit 761618d from an empty build folder with ``make
signoff SIGNOFF_FLAGS="--record -j 10"`` (layout, views, the whole sign-off
and the own checks). A rebuild of the same sources, started by an edit of
the tool include during the run, rewrote the synthesis netlist and the
layout databases while the last 50 seconds of the sign-off ran. The
rebuild was identical stage by stage, and the whole sign-off was run again
on the rebuilt layout (``signoff run signoff/genipap_aqm.toml --record -j
10``), with the same figures. Its verdict lines were:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genipap_aqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make checks`` on ``final``) passed 7 of 7.

4. Figures
==========

The figures of run 008 are compared with run 005 in the following table.
Sign-off figures are at the named corner with extracted parasitics, and
the own checks' at SS.

===========================================  =====================  =====================
Figure                                       Run 005                Run 008
===========================================  =====================  =====================
Setup WNS, func, SS / TT / FF (ps)           +35.8 / +153.2 /       +35.1 / +143.3 /
                                             +213.4                 +201.5
Setup TNS, func, SS (ps)                     0                      0
Hold, func, SS / TT / FF (ps)                +35.3 / +22.6 / +11.3  +36.9 / +23.8 / +14.4
Hold, shift, FF (ps)                         +11.3                  +14.4
Setup, shift, SS (ps)                        +8,431                 +8,492
Synthesized / placed cells                   38,138 / 42,370        38,138 / 43,356
Standard-cell area (um2)                     6,663.7                6,714.3
Utilization                                  55.2%                  55.3%
Registers split, copies                      10, 26                 1, 1
Clone gain at the stage (ps)                 -7.6 to +58.2,         +11.0, split alone
                                             after repair
``clk`` insertion, skew (own check)          164.8, 42.3 ps         167.3, 46.6 ps
``clk_axil`` insertion (own check)           146.3 ps               144.2 ps
Mean latency, skew, port skew (sign-off)     202.3, 24.7, 14.1 ps   199.3, 21.9, 10.7 ps
SLVT share                                   15.5%                  12.5%
Stage slack, worst                           +79.7 ps at p03        +81.1 ps at p03
Static IR drop                               0.58% (3.7 mV)         0.63% (4.0 mV)
Power (workload), of which macros            44.8 mW, 30.9 mW       44.5 mW, 30.9 mW
Mutants caught, all and control              96.7%, 90%             100%, 95%
===========================================  =====================  =====================

Run 007 stood between them, with setup +35.4 ps, hold +3.6 ps, 42,580
cells and 6,654.6 um2. The ECO's 776 buffers cost 61 um2 and 0.3 ps of
setup.

5. Worst paths
==============

``make worst-paths`` on the database of run 008 wrote the excerpts in
``runs/008-worst-paths.txt``. The following table gives what limits each
path group and what would be tried next.

===========================  =======  ==================================  =================================
Paths                        Slack    Limited by                          Next
===========================  =======  ==================================  =================================
Setup 1, func SS:            +32.6    the 550 ps outside budget, then 11  a head register loaded one cycle
``m_axis_qp_tready`` to               cells of the FIFO's pop and head    ahead, so that ``tready`` only
``u_normalize/head_entry``            select (313 ps), and 34.5 ps of     selects between two registered
                                      clock skew against it               values
Setup 2 to 5, func SS:       +34.3    20 to 25 levels of full adders in   useful skew on the ``p03``
``p02_top`` and              to       the plane slope and quadrant DC     capture leaves (the launch leaf
``p02_left`` to the ``p03``  +41.7    sums (852 to 868 ps), and 49 ps of  is 49 ps late), or a carry-save
slope and DC registers                skew, launch late                   split of the sums across ``p02``
                                                                          and ``p03``
Hold 1 to 5, func and shift  +14.8    direct ``QN`` to ``SI`` links of    a chain order that follows the
FF                           to       neighbouring flip-flops on clock    clock tree's leaves, so that
                             +15.0    leaves about 19 ps apart            neighbours share a leaf
Pixel inputs, SS setup       +78.7    ``s_axis_pix_tvalid`` into the      none needed, as the 400 ps budget
                                      skid register, 12 cells             leaves 79 ps
Stream inputs, FF hold       +22.2    ``m_axis_qp_tready`` into           none needed
                                      ``head_valid``, 5 cells
Register outputs, SS setup   +720.6   two cells behind                    none needed
                                      ``axil_domain_reset``
Scan inputs, FF hold         +17.2    ``scan_in[2]`` two cells from the   none needed after the ECO
                                      first flip-flop of its chain
===========================  =======  ==================================  =================================

6. Not checked, and weaknesses
==============================

* Timing, power and IR drop through the SRAMs rest on their typical-only
  views and on the specification's macro power, so they are estimates.
* The DRC deck ran on 69 of the die's 345 windows. The router's own check
  covered the whole die.
* The sign-off's ``rtl`` check left 322 of 22,454 compare points to random
  cycles. ``make equiv-final`` proved the final netlist equal to the RTL
  (607 of 607 and 29,731 of 29,731 compare points), with ``scan_en`` held
  at 0, so shift mode is not proved.
* One mutant survives the sign-off's mutation check: the reset value of
  ``u_edge_motion.p06_last``. No port shows it, and the check simulates a
  flattened netlist in which the testbench that catches it (``make
  edge-reset``) cannot reach the register.
* The ECO repairs to 10 ps every endpoint that its two-corner session
  reports under that, which took 776 buffers. Timed as the sign-off does,
  with the FF corner alone and the wires extracted before the constraints,
  the database before the ECO had no endpoint under 10 ps in ``func`` and
  4 in ``shift`` (worst 2.4 ps, 3 under 6 ps). Nearly all of the 776
  buffers therefore mend misses that only the two-corner session sees. A
  hold repair in a session with the FF corner alone, followed by a setup
  check at SS, would be tried next.
* The locked limits state ``cells = 100000`` against the requirements'
  "about 50,000", so the size check is looser than the requirements.
