.. ============================================================================
.. 010-power-recovery.rst              Release 1.1 power recovery, runs 010 to 013
.. ============================================================================

==================================================
Runs 010 to 013: power recovery and release 1.1
==================================================

1. Aim
======

Release 1.1 recovers standard-cell power with the function, the ports, the
pin shapes and order and the outline of release 1.0 (run 009, commit
607694b) kept, so that the chip takes the new macro in place of the old.
Its goals stand in the project's sign-off configuration besides the locked
limits: workload power at most 43.2 mW (the standard cells 10% below
release 1.0's 13.62 mW), standard-cell area at most 6,714.3 um2 (release
1.0's), setup slack at least 15 ps, and the ``frozen`` check against the
release 1.0 layout, which ``make release-1.0`` builds from commit 607694b
in a folder of its own.

2. Runs
=======

Each run is a whole sign-off of a layout built from an empty build folder.
The following table gives what each run changed and what it gained.

===  ===============================================  ========  ==========  ======================
Run  Change                                           Power     Std cells   Verdict
===  ===============================================  ========  ==========  ======================
009  release 1.0, the baseline                        44.54 mW  13.62 mW    PASS
010  clock gates inferred by synthesis for enables    44.22 mW  13.30 mW    goals, rebuilt and
     shared by 4 to 128 bits, the busy pipeline                             record failed
     stages of the pixel input and the edge and
     motion unit left as multiplexers
011  a clock gate in front of each SRAM, opened by    27.19 mW  12.23 mW    frozen, drc and the
     its chip enable; hold repaired one corner a                            die goal failed
     session, only where missed; scan chains
     ordered by clock branch; threshold recovery
     stage on the routed database
012  outline and pins of release 1.0 set in the       26.98 mW  12.02 mW    PASS, 30 checks
     floorplan; signal routing from M2
013  release 1.1, a clean clone of commit cf9fb3a     26.98 mW  12.02 mW    release PASS, 31
                                                                            checks
===  ===============================================  ========  ==========  ======================

Run 010 saved 0.32 mW of standard-cell power, 2.3%. Its gates removed the
feedback multiplexers behind them, but the flow's hold repair, which ran
with both corners loaded, added 2,786 hold buffers against release 1.0's
1,963, and most of the registers that synthesis could gate load in a large
share of the cycles. The run's power report then showed the six SRAMs at
16.9 mW in their own tables: each SRAM draws its clock-pin energy on every
edge, whatever its chip enable. Run 011 put a gate in front of each SRAM's
clock pin, opened by the SRAM's chip enable, and repaired hold as the
sign-off times it, which together took the block to 27.19 mW and the
standard cells to 12.23 mW (10.2% below release 1.0). Its floorplan still
derived the outline from the netlist, which gave a die 140.076 um wide and
moved 310 pins, and its router's M1 jogs gave three V0.M1.AUX.3 markers in
the sign-off's DRC. Run 012 set the release 1.0 core and pins in the
floorplan and starts signal routing at M2, and passed.

The build folders of runs 010 and 011 were lost when the machine was
replaced, before their power tables were committed. Their figures above
are those read from their sign-off reports at the time; their tables by
class and unit could not be rebuilt.

3. Run 012
==========

The layout was built from an empty build folder with ``make gds views
records``, and signed off with ``make signoff SIGNOFF_FLAGS="--record -j
10"``, which also built the release 1.0 layout for the ``frozen`` check
and ran the own checks (7 of 7 passed). Nothing stands in
``signoff/pending``. The main verdict lines were, the other checks having
passed too:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS genipap_aqm: 30 passed; not applicable: antenna, levels, faults, record

4. Release run 013
==================

Release 1.1 is commit cf9fb3a. A clean clone of that commit, with an empty
build folder, was built and signed off with ``make signoff
SIGNOFF_FLAGS="--release -j 10"``: the release 1.0 layout from commit
607694b for the frozen check (158 seconds), synthesis, the layout to GDS,
the views, the records with the final equivalence proof, the whole
sign-off at the release bars and the own checks, in 21 minutes on 15
cores. The ``rebuilt`` check found the records equal to the committed
ones, the ``record`` check found all 21 figures within 2% of
``runs/signoff.csv`` (written by run 012), and every figure equals run
012's, since the flow runs at a pinned thread count. The own checks passed
7 of 7. The main verdict lines were, the other checks having passed too:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS genipap_aqm: 31 passed; not applicable: antenna, levels, faults

Its power table (``runs/power/013.rst``) equals run 012's. On the same
build, ``make views-check`` read every view back and ``make views-arcs``
gave the same result as on run 012 (section 7).

5. Before and after
===================

The following table compares run 012 with run 009. Power is at SS on the
workload (the testbench's first run), as the sign-off measures it; the
classes and the TT leakage come from ``make power-breakdown``, whose
tables for both runs are in ``runs/power/009.rst`` and
``runs/power/012.rst``. Cells, flip-flops and thresholds are counted in
the routed netlist, without fill, taps and the SRAMs. Insertion delay and
skew are from ``make clock-tree`` at SS with extracted wires.

====================================  ==================  ==================  =========
Figure                                Run 009 (1.0)       Run 012 (1.1)       Change
====================================  ==================  ==================  =========
Block power                           44.537 mW           26.984 mW           -39.4%
SRAM macros (estimate)                30.915 mW           14.959 mW           -51.6%
Standard cells                        13.622 mW           12.024 mW           -11.7%
Registers                             5.590 mW            4.872 mW            -12.8%
Clock buffers and gates               2.086 mW            1.885 mW            -9.6%
Hold buffers                          0.125 mW            0.067 mW            -46.4%
Repair buffers                        1.092 mW            0.942 mW            -13.7%
Combinational                         4.730 mW            4.258 mW            -10.0%
Standard-cell leakage, SS             0.384 mW            0.228 mW            -40.6%
Standard-cell leakage, TT             0.053 mW            0.027 mW            -49.1%
Placed cells                          43,356              41,203              -5.0%
Standard-cell area                    6,714.3 um2         6,535.8 um2         -2.7%
Synthesized cells (sign-off count)    38,132              37,435              -1.8%
Hold buffers                          1,963               830                 -57.7%
Clock gates                           19                  47
Gated flip-flops                      4,296               5,200
Free-running flip-flops               2,987               2,084
LVT / RVT / SLVT share of cells       25.0 / 62.5 / 12.5  20.3 / 75.7 / 4.0
Setup slack SS / TT / FF              +35.1 / +143.3 /    +22.9 / +142.5 /
                                      +201.5 ps           +202.3 ps
Hold slack ``func`` SS / TT / FF      +36.9 / +23.8 /     +36.8 / +22.8 /
                                      +14.4 ps            +8.1 ps
Hold slack ``shift`` FF               +14.4 ps            +6.0 ps
``clk`` insertion, skew               167.3 ps, 46.6 ps   177.1 ps, 39.4 ps
``clk_axil`` insertion, skew          144.2 ps, 0.9 ps    158.6 ps, 0.6 ps
Mean clock latency at SS              199.3 ps            217.6 ps
Static IR drop                        0.63% (4.0 mV)      0.40% (2.5 mV)
Wire length                           241,392 um          245,259 um
====================================  ==================  ==================  =========

The standard cells meet the goal with 1.6 points to spare; most of the
block's saving lies in the SRAMs, whose figures are estimates (section 8).

6. What each change gave
========================

Clock gating. Synthesis infers a gate for each register enable shared by
4 to 128 bits, except for the pixel input's beat and pipeline stages and
the edge and motion unit's early stages, whose enables are high in 98% of
the workload's cycles. With the gates the feedback multiplexers behind them
are gone. The block holds 46 functional gates against 18, and 5,200
flip-flops are gated against 4,296, 903 of them behind the gates that
synthesis inferred. The gate of each register group, its enable and its
open share, and the reason for each free-running group, are tabled in the
specification's clock section from this run's activity. The SRAM gates
took the SRAMs' own power from 16.915 to 0.959 mW. A one-off query of run
012's database traced the test enable of each of the 47 gates through
buffers and inverters: every one reaches the ``scan_en`` port with an even
count of inverters. The query is not a committed check; the scan shift
simulation covers the gates with registers behind them, and the six SRAM
gates, which have none, rest on this query and the RTL.

Equivalence. ``make equiv-final`` proved run 012's routed netlist equal
to the RTL (625 and 29,819 compare points, the two register copies
included), and ``make equiv-release`` proved that RTL equal to release
1.0's in 315 seconds: the top with the SRAM wrappers of release 1.0 in
place (615 of 615 points), and each new SRAM wrapper against the old with
the SRAM's model inside (39 of 39 and 64 of 64 outputs, registers free).
Together they prove the routed netlist equal to the release 1.0 RTL with
``scan_en`` low. The sign-off's ``equiv`` and ``rtl`` checks passed as
well, and the locked testbench passed all its runs.

Hold repair. Each stage that repairs hold now loads the FF corner alone,
repairs only the endpoints that miss the margin, and then checks setup at
SS alone. The hold buffers added by stage were:

=================  ===========  ===========
Stage              Run 009      Run 012
=================  ===========  ===========
``tree_repair``    1,187        804
``global_route``   0            26
``eco``            776          0
Total              1,963        830
=================  ===========  ===========

The kit's only delay cells, HB1xp67 to HB4xp67, are barred by its list of
cells not to use (``*xp*``, which the project's list repeats), so hold is
repaired with buffers: 640 BUFx2 and 190 BUFx4, all RVT, in run 012.

Scan order. Each chain's flip-flops are grouped by clock branch within
their stripe, so that a hop from one branch to another, which meets the
skew between them and needs hold buffers, comes about once for each group;
the hops between branches fell from about 2,434 to about 100.

Threshold recovery. The ``recover`` stage swaps cells on the routed
database to a higher threshold where the slack at SS allows, SLVT to LVT
first and then LVT to RVT, same footprint, each round timed with extracted
wires and one corner a session, and then checks hold at FF alone. In run
012 it swapped 10,690 cells (4,092 SLVT to LVT, 6,598 LVT to RVT), took
the cells' leakage in its own SS estimate from 0.374 to 0.203 mW, and
spent setup from +38.2 to +20.3 ps, above its floor of 20 ps.

7. Views and records
====================

``make records`` rebuilt the stage slack table and the register clone
record from run 012's database, and the sign-off's ``rebuilt`` check found
them equal to the committed ones. ``make views-check`` read every view
back (0 of 4 readings failed). ``make views-arcs`` passed at FF and failed
at SS:

.. code-block:: text

   register input, setup, s_axil_awaddr[6] fall: +11.2 ps, unexplained
   register input, setup, s_axil_awaddr[7] fall: +11.2 ps, unexplained
   register input, setup, s_axil_awaddr[8] fall: +11.2 ps, unexplained
   register input, setup, s_axil_awaddr[9] fall: +11.2 ps, unexplained
   register input, setup, s_axil_wstrb[0] rise: +11.2 ps, unexplained
   stream ready, hold, m_axis_qp_tready rise: +5.7 ps, unexplained
   port arcs: SS FAIL, 6 port arcs off by more than 5 ps without an explanation
   port arcs: FF PASS, 0 port arcs off by more than 5 ps without an explanation

In each of the six the model asks more than the routed paths need, so the
difference is on the safe side for the chip. The database's paths of
``s_axil_awaddr[6]`` reach 61 endpoints, all in the register file, and
each was compared; the model's arc lies about 5% above the worst of them.
Probe sessions on the same database, each writing a model with some arcs
disabled or fixed, found the cause. Clock pessimism removal and the
variation derates are not it: without either the offset stays. It comes
from one cell, the write-enable multiplexer of
``u_registers/strength_register[4]`` (an AO32x1 that takes the enable on
one input and its inverse on another). Where two inputs of one gate carry
the same signal and switch together, the timer adds delay for it; the
model writer adds about 10.7 ps on that arc where the routed database's
delay calculation adds 0.4 ps. With that treatment of inputs switching
together turned off in both, model and database agree within 0.1 ps on
the five setup arcs (221.51 against 221.47 ps for ``s_axil_awaddr[6]``)
and within 0.6 ps on the hold arc of ``m_axis_qp_tready``. Turned off,
though, the model is 1.4 to 1.6 ps optimistic against the database that
was signed off, so the views keep it on, and the six arcs stay pessimistic
by at most 11.2 ps. Why the edge weight register's multiplexer, of the same
form, gets no such delay was not found. ``make views-arcs`` has no
explanation class for this, so the miss stands.

8. Not checked, and weaknesses
==============================

* SRAM power, timing and IR drop rest on the SRAMs' typical-only views and
  the specification's fixed 14 mW, so they are estimates. The SRAM gates'
  saving of 16.0 mW is such an estimate. The standard cells alone fell by
  11.7%.
* ``make views-arcs`` fails at SS on six input arcs of the model, which
  are pessimistic by at most 11.2 ps (section 7).
* Hold at FF keeps 8.1 ps in ``func`` and 6.0 ps in ``shift`` (from
  ``scan_in[1]``), against 14.4 ps in release 1.0. The recovery stage's
  hold floor at FF is 6 ps, so the chip's flat timing has less room.
* The DRC deck ran on 69 of the die's 345 windows.
* The sign-off's ``rtl`` check left 323 of 22,463 compare points to random
  cycles. It, ``make equiv-final`` and ``make equiv-release`` compare with
  ``scan_en`` held at 0, so shift mode is not proved.
* The reset value of ``u_edge_motion.p06_last`` survives the sign-off's
  mutation check; ``make edge-reset`` catches it on the RTL.
* The recovery stage swaps thresholds only. Smaller sizes, which change
  the footprint and need new routing, were not tried.
* The power at FF, and glitch power, were not computed: the sign-off's
  activity comes from a simulation without cell delays.
* The power tables of runs 010 and 011 are lost (section 2).
* The chip's flat timing across the four instances was not run.
* The locked limits state ``cells = 100000`` against the requirements'
  "about 50,000", so the size check is looser than the requirements.
