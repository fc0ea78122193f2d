.. ============================================================================
.. 046-release-3.2.rst                 Release 3.2, both levels in all layers
.. ============================================================================

=========================================================
Runs 046 to 050: release 3.2, shadow copy and commit mends
=========================================================

1. Mends
========

Two faults of release 3.0's RTL were found at both levels, and so in
release 3.1 too. Both lie in units that the two levels share.

The pixel input decided the shadow copy in every cycle in which a frame's
first beat waited in the skid register (``frame_start & commit_pending &
~copy_taken``), and ``copy_taken`` was set only by a copy. A first beat
that arrived with no commit pending and then waited for a record entry, a
map entry or the last-block rule took a commit written during the wait.
That frame then ran on the new settings, and a new FRAME_SIZE framed every
later frame wrongly. The choice is now made at the handshake of the first
beat and kept with it in ``copy_wanted``, which replaces ``copy_taken``,
so the copy is still taken in the beat's first waiting cycle.

The register unit masked the write strobe towards ``clk`` with the
``clk``-side register reset, which asserts three or four ``clk`` edges
before the register domain's first edge in reset. A CONTROL.COMMIT (or
STATUS clear) that the port accepted at the edge where the synchronized
reset asserted, or at one of the next two edges, was lost. The mask now
starts at the third ``clk`` edge of the register reset (``reset_age``, a
three-stage shift of the reset) and ends with it as before, so the toggle's
return to 0 at the domain's first edge in reset and the unknown flags after
power-on stay covered. ``make reset-x`` finds no control output unknown
after reset at either level.

The same commits fold release 3.1's commit interrupt (STATUS bit 3,
IRQ_ENABLE bit 3, ID 0x4151_4D03) into the RTL and testbench, so that
release 3.2 is built in all layers and needs no metal patch.

2. Tests
========

Two commit checks were written from the specification by an engineer who
did not write the mends. The sign-off's testbench takes at most 12 runs,
so each check ends an existing run, after a reset of both domains. The
``settings`` run holds a first beat that arrived with no commit pending
behind the previous frame's last offset beat or a full record FIFO,
writes the next frame's settings and a commit in the wait, and checks
CONTROL.COMMIT, COMMIT_DONE and both frames' records against the model.
The ``axil_reset`` run sweeps a CONTROL.COMMIT write in ``s_axil_aclk``
steps across a register reset at both clock phases and requires
CONTROL.COMMIT after the reset exactly where the port accepted the write.
On the RTL before the mends both fail at both levels:

.. code-block:: text

   BENCH FAIL: last block part, FRAME_SIZE written after it: commit written at clk edge 405,
     while the first beat of segment frame 1 accepted at 331 with no commit pending waited,
     was taken by that frame (CONTROL.COMMIT 0 and COMMIT_DONE 1 in the wait)
   commit reset sweep: MISS, write accepted at 4125 (1) but CONTROL.COMMIT reads 0 after the reset
   BENCH FAIL: commit reset sweep: 3 of 20 steps left CONTROL.COMMIT against the write's handshake

With the mends the testbench passes 12 of 12 runs at each level (about
90 s). Each mend taken out is a patch in ``tests/faults``, listed in both
sign-off configurations, and the sign-off's ``faults`` check requires the
testbench to fail on it.

3. Layout
=========

Each level was built from an empty build folder on its release 3.0
floorplan. The first build met the goals at the derivative but not at
``genipap_aqm``, whose slack check alone read +8.4 ps of setup at SS
against the 15 ps goal, with paths in five units between +8.4 and
+9.1 ps:

.. code-block:: text

   slack  max  setup  0.008367  u_block/entry_valid[1]/D  m_axis_rec_tready
   slack  max  setup  0.008757  u_intra/u_plane_predictor/p04_prediction[0][10]/D
   slack  max  setup  0.008961  u_block/p09_product_low[22]/D

Threshold recovery had started from the flow's worst slack, +4.1 ps on
``m_axis_rec_tdata[20]``, and taken it as its floor, so every swap could
take a register path down to about 6 ps in the flow's timer. The flow
reads the port budgets far worse than the sign-off: on the same layout
``m_axis_rec_tdata[20]`` reads +3.7 ps in the flow and +30.7 ps in the
sign-off, whose reference register's clock arrives at 231.1 ps, against
204.5 ps after the flow's derates and pessimism removal. A start under
the floor now bounds only the worst slack, and every swap keeps 20 ps
plus the 2 ps guard through its cell. The derivative starts above the
floor, and its layout is byte for byte the same with and without the
change. The useful skew goal of 22 ps and the 8 ps hold margin on guarded
nets moved from the derivative's settings to the shared ones. The skew
step added no buffer at either level, since no register endpoint was
under the goal in the ECO's SS session. The hold margin added one buffer
at ``genipap_aqm`` (hold at FF after the ECO +7.4 to +8.6 ps in the
flow) and nothing at the derivative. The following table
gives ``genipap_aqm`` before and after the recovery change.

========================  ==================  ==================
Figure                    First build         Final build
========================  ==================  ==================
Setup at SS (sign-off)    +8.4 ps             +22.2 ps
Hold at FF (sign-off)     +7.4 ps             +8.1 ps
Recovery start, flow      +4.1 ps             +3.7 ps
Cells swapped             10,102              14,974
Cell leakage at SS        0.401 mW            0.406 mW
========================  ==================  ==================

4. Sign-off
===========

Run 046, the whole sign-off of ``genipap_aqm`` with ``--record``, failed
``faults`` alone, because the design files did not list the new checks
among the sign-off's testbench runs, so neither mend taken out made a run
fail. Listed as two more runs, they failed ``design`` in run 047 (14 runs,
at most 12), which was stopped. The checks now end the ``settings`` and
``axil_reset`` runs. Runs 048 and 049 are the whole sign-offs of the two
levels with ``--record`` on commit f038d85, on the layouts of section 3:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 102 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 338 s
   SIGNOFF PASS genipap_aqm: 31 passed; not applicable: antenna, levels, record
   checks: 9 passed, 0 failed

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 334 s
   SIGNOFF PASS genipap_aqm_sq: 30 passed; not applicable: frozen, antenna, levels, record
   checks: 9 passed, 0 failed

Run 049's control mutants left a survivor at the derivative besides the
known ``p06_last`` (caught by ``make edge-reset``): ``read_enable``
inverted as the load condition of ``s_axil_rdata`` bit 12. The
``registers`` run now reads every register with RECIPROCAL at all ones
and at all zeros, and fails on that mutant, applied by hand to a copy of
the RTL (commit ad0709b). The layouts' views were read back at both
levels (``make views-check``, 0 of 4 readings failed, ``make views-arcs``,
0 of 2 corners failed, ``make views-access`` passed).

Run 050 is the release run: a clean clone of commit 21694e9 beside the
locked limits, built from an empty build folder by ``make signoff
SIGNOFF_FLAGS="--release -j 10"``, which rebuilt release 1.0's layout and
each level's layout, views and records and ran each level's whole
sign-off at the release bars and its own checks, in 3,150 s. Both final
DEFs are byte for byte equal to those that runs 048 and 049 signed off.
CI (``.ci/run``) passed on a clean clone of the same commit in 687 s,
while run 050 shared the machine.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS genipap_aqm: 32 passed; not applicable: antenna, levels
   checks: 9 passed, 0 failed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS genipap_aqm_sq: 31 passed; not applicable: frozen, antenna, levels
   checks: 9 passed, 0 failed

5. Figures
==========

The following table compares release 3.0 (run 036) with release 3.2
(runs 048 and 049). Hold buffers and SLVT share are the flow's counts of
the final database.

==========================  ==========  ==========  ==========  ==========
Figure                      aqm 3.0     aqm 3.2     sq 3.0      sq 3.2
==========================  ==========  ==========  ==========  ==========
Setup slack at SS           +20.3 ps    +22.2 ps    +24.6 ps    +23.9 ps
Hold slack at FF            +7.0 ps     +8.1 ps     +6.7 ps     +5.5 ps
Power on the workload       31.27 mW    31.34 mW    31.42 mW    31.39 mW
Standard-cell area (um2)    7,142.3     7,099.4     7,285.7     7,310.5
Synthesized cells           40,582      40,629      41,742      41,044
Placed cells                46,309      45,945      47,457      47,773
Hold buffers                1,141       1,348       1,368       1,307
SLVT share                  9.3%        10.9%       9.0%        8.3%
``clk`` insertion at SS     248.4 ps    247.9 ps    276.8 ps    268.2 ps
Clock skew                  27.6 ps     34.0 ps     54.9 ps     55.9 ps
Worst stage slack           +19.5 ps    +20.3 ps    +20.0 ps    +20.0 ps
==========================  ==========  ==========  ==========  ==========

6. Misses and weaknesses
========================

* The derivative's hold at FF is +5.5 ps in the sign-off, 0.5 ps under
  the 6 ps floor that the flow keeps for a parent's flat timing. The
  flow's own timer read +6.1 ps, so the floor was met in the flow and not
  in the sign-off's reading.
* The flow still reads the stream port budgets up to 26 ps worse than the
  sign-off (``m_axis_rec_tdata[20]`` at +3.7 ps against +30.7 ps), so its
  reports and the ECO's useful skew step see the output ports as the
  worst paths. Recovery no longer follows that figure, but its cause, the
  derates that the flow's timer puts on the reference register's clock,
  was not mended.
* The two ``u_registers`` lines of the mend were not proved against a
  formal model of the register domain's reset timing. The testbench sweep
  covers both clock phases at one reset length.
* ``make views-lef`` (the abstract against release 1.2's) was not run on
  the new layouts, because it needs release 1.2's layout built.
* Release 3.1's patched configurations are not built from these commits.
  The derivative's stays open on its ``tool:`` row (run 045).
