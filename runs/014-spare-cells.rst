.. ============================================================================
.. 014-spare-cells.rst                 Release 1.2 spare cells, runs 014 to 016
.. ============================================================================

=============================================
Runs 014 to 016: spare cells and release 1.2
=============================================

1. Aim
======

Release 1.2 puts spare cells into the base layers, so that a functional
change after tape-out can be made in the metal layers alone, and keeps the
function, the ports, the pin shapes and order and the outline of release
1.1. Its goals stand in the project's sign-off configuration beside the
locked limits: workload power at most 27.5 mW (release 1.1's 26.98 mW with
0.5 mW for the spares and the new placement), standard-cell area at most
6,714.3 um2 with the spares, setup slack at least 15 ps, and the
``frozen`` check of ports, pins, pin order and outline against release
1.0. Every other target of releases 1.0 and 1.1 still holds.

2. Spare field
==============

The layout stage ``spares`` runs after global placement. It lays a 27 um
grid over the core and puts a cluster of 26 cells at each grid point with
standard cells within 20 um, 25 clusters in all, fixed in place. Two
clusters at the register file hold a second gate on ``clk_axil`` with four
more flip-flops. The mix, the pitch and the count are derived in the
specification, section 8.4, and the spare cell record
(``doc/records/spare_cells.rst``) lists every spare with its cell, place
and cluster, and counts each kind within 20 um of each unit.

3. Runs
=======

Each run is a whole sign-off of a layout built from the synthesized
netlist on. The following table gives what each run changed and what it
gained.

===  ===============================================  ========  ===========  ======================
Run  Change                                           Power     Setup (ps)   Verdict
===  ===============================================  ========  ===========  ======================
013  release 1.1, the baseline                        26.98 mW  +22.9        release PASS
014  spare clusters after global placement, the       27.19 mW  +23.7        ``constrained``,
     gates' functional enable tied low                                       ``sdc``, ``equiv`` and
                                                                             ``rebuilt`` failed
015  the spare gates' functional enable tied high,    27.38 mW  +23.6        PASS but ``rebuilt``
     spare flops kept LVT through recovery                                   (record not yet
                                                                             committed)
016  release 1.2, a clean clone of commit 897c6f7     27.38 mW  +23.6        release PASS, 31
                                                                             checks
===  ===============================================  ========  ===========  ======================

In run 014 the spare flip-flops had no clock in the ``func`` mode, since
their gates' enable was tied low and ``scan_en`` is held low there. The
scan input of the flip-flop after each spare group on its chain, and three
``scan_out`` ports that a spare flip-flop drives, then had no timed path
in ``func``, and the sign-off failed ``constrained`` (19 endpoints) and
``sdc`` (the scan ports' delays in ``func``). Its ``equiv`` left 16 spare
flip-flops undecided, since a register that is never clocked holds its
power-up value. The sign-off report read::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 19 endpoints are unconstrained: scan_out[0], scan_out[2],
            scan_out[5], u_block/frame_number[2]$_DFFE_PP_/SI, ... and 14 more
    ERROR equiv        5 of 6 items passed
            error registers: 16 of 7306 registers' next states are undecided:
            spare_r00c00_dff3, spare_r00c03_dff_axil3, ...

Run 015 ties the spare gates' functional enable high, so the spare
flip-flops are clocked in every mode and load 0 at each edge. A patch
register still takes its enable at the gate. This costs the clock power of
108 flip-flops and 27 gates: the spare cells draw 0.160 mW at SS in all
(``power/015.rst``). Run 014 also let the threshold recovery move the
spare flip-flops to RVT, which the recovery stage now passes over.

4. Before and after
===================

The following table compares release 1.1 (run 013) with run 015.

==============================  ==================  ==================
Figure                          Release 1.1 (013)   Release 1.2 (015)
==============================  ==================  ==================
Power on the workload           26.98 mW            27.38 mW (goal 27.5)
Standard cells                  12.02 mW            12.42 mW
Spare cells                     none                660, 0.160 mW
Cell area                       6,535.8 um2         6,683.2 um2
Placed cells                    41,203              42,394
Setup slack at SS               +22.9 ps            +23.6 ps
Hold slack, worst (FF)          +6.0 ps             +12.2 ps
Hold buffers                    830                 1,315
Clock gates                     47                  74, 27 of them spare
``clk`` insertion, skew         177.1 ps, 39.4 ps   177.7 ps, 38.6 ps
``clk_axil`` insertion          158.6 ps            166.8 ps
SLVT share                      4.0%                4.3%
Worst stage slack               +52.7 ps (p04)      +38.2 ps (p09)
Static IR drop                  0.40%               0.41%
Scan chains                     909 to 910 flops    923 to 924 flops
==============================  ==================  ==================

The power rises by 0.39 mW: 0.16 mW in the spare cells, and most of the
rest in 485 more hold buffers and the clock tree's 27 extra gates. The
hold buffers rise more than the spares alone explain: 106 of them lie on
scan paths into or out of a spare flip-flop, and the others follow from a
clock tree that now balances 27 short spare branches against the rest
(hold WNS at FF before repair -70.8 ps against -44.7 ps).

5. Release run
==============

Run 016 is release 1.2, commit 897c6f7, from a clean clone in an empty
build folder: ``make signoff SIGNOFF_FLAGS="--release -j 10"``, which
built release 1.0 for the frozen check, the layout, its views and records,
and ran the sign-off and the own checks, in 21 minutes. Every recorded
figure equals run 015's. The verdict and the own checks read::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS genipap_aqm: 31 passed; not applicable: antenna, levels, faults
    checks: 8 passed, 0 failed

6. Misses and weaknesses
========================

* The power goal holds with 0.12 mW to spare. The spares are clocked in
  every mode, so that the scan inputs after them are timed, and 0.16 mW
  goes to spare cells that do nothing until a patch.
* The spare flip-flops' gates are enabled, not tied low, so a spare
  register draws clock power where a design with its spares off the scan
  chains would not. The specification, section 8.4, gives the reason.
* The spare mix is fixed per cluster. A patch larger than the clusters
  near its logic takes spares from further away, with longer wires.
* The 1.6% of placed cells is over the 1.5% that was aimed at, since each
  of the 25 clusters holds 19 logic cells besides its flip-flops, gate and
  ties.
* Not checked: the spare cells' function in silicon, the SRAM figures
  (estimates from typical-only views), DRC outside the deck's 69 of 345
  windows, 323 compare points of the ``rtl`` check left to random cycles,
  shift mode equivalence, the surviving ``p06_last`` mutant, and flat
  timing at the chip.
