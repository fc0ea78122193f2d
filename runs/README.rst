.. ============================================================================
.. README.rst                          Table of implementation runs
.. ============================================================================

======================
Genipap-AQM run record
======================

Every run that decided something has a record beside this file. The
following table gives each run's stage reached and its figures at SS in
mode ``func``. Clocks are ideal before the clock tree. Area is standard-cell
area without the 9,582.9 um2 of macros.

===  ======================  ===============  =========  ========  =========  ========  =========  ==========
Run  Record                  Stage reached    WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC count  Area (um2)
===  ======================  ===============  =========  ========  =========  ========  =========  ==========
001  001-first-synthesis     synthesis        -5 (est.)  n/a       n/a        n/a       n/a        5,660.7
002  002-first-placement     detail_place     +25.7      0         +27.5      0         n/a        6,673
003  003-first-route         final, sign-off  +24.3      0         +8.1       0         1          6,727.3
004  004-own-checks          own checks       n/a        n/a       n/a        n/a       n/a        n/a
005  005-rtl-freeze-signoff  sign-off PASS    +35.8      0         +11.3      0         0          6,663.7
006  006-signoff-head        sign-off PASS    +35.8      0         +11.3      0         0          6,663.7
007  007-closure-signoff     sign-off PASS    +35.4      0         +3.6       0         0          6,654.6
008  007-closure-signoff     sign-off PASS    +35.1      0         +14.4      0         0          6,714.3
009  009-release-1.0         release PASS     +35.1      0         +14.4      0         0          6,714.3
010  010-power-recovery      sign-off FAIL    lost       lost      lost       lost      0          lost
011  010-power-recovery      sign-off FAIL    +22.6      0         +9.8       lost      3          6,568.9
012  010-power-recovery      sign-off PASS    +22.9      0         +6.0       0         0          6,535.8
013  010-power-recovery      release PASS     +22.9      0         +6.0       0         0          6,535.8
014  014-spare-cells         sign-off FAIL    +23.7      0         +11.4      0         0          6,670.7
015  014-spare-cells         sign-off PASS    +23.6      0         +12.2      0         0          6,683.2
016  014-spare-cells         release PASS     +23.6      0         +12.2      0         0          6,683.2
017  017-functional-eco      sign-off FAIL    -1,076.7   -206,000  n/a        0         0          6,683.2
018  017-functional-eco      sign-off FAIL    -1,168.9   -202,700  +12.1      0         0          6,683.2
019  017-functional-eco      release OPEN     -1,168.9   -202,700  +12.1      0         0          6,683.2
020  020-release-1.4         sign-off FAIL    +22.7      0         +9.5       0         0          6,671.9
021  020-release-1.4         sign-off PASS    +22.7      0         +9.5       0         0          6,671.9
022  020-release-1.4         release PASS     +22.7      0         +9.5       0         0          6,671.9
023  023-speed-grade         final            -5.3       -5.9      +11.8      0         0          7,270.1
024  023-speed-grade         final, partial   -5.9       -52.2     +10.4      0         0          7,225.2
025  023-speed-grade         final            -1.8       -6.0      +9.2       0         0          7,225.4
026  023-speed-grade         final            +8.4       0         +11.4      0         0          7,171.7
027  023-speed-grade         final            +20.1      0         +6.5       0         0          7,141.0
028  023-speed-grade         sign-off PASS    +20.3      0         +7.0       0         0          7,142.3
029  023-speed-grade         release PASS     +20.3      0         +7.0       0         0          7,142.3
030  030-square-derivative   global_route     +19.9      0         +6.0       0         n/a        7,387.2
031  030-square-derivative   partial PASS     n/a        n/a       n/a        n/a       n/a        n/a
032  030-square-derivative   sign-off PASS    +20.3      0         +7.0       0         0          7,142.3
033  033-map-macro-hold      sign-off FAIL    +12.5      0         +6.7       0         0          7,285.6
034  034-derivative-targets  sign-off PASS    +24.6      0         +6.7       0         0          7,285.7
035  034-derivative-targets  sign-off PASS    +20.3      0         +7.0       0         0          7,142.3
036  036-release-3.0         release PASS     +24.6      0         +6.7       0         0          7,285.7
037  037-commit-done-patch   sign-off FAIL    -11.7      -11.7     +7.0       0         0          7,142.3
038  038-commit-done-deriv.  routed           -69.7      -100.8    n/a        0         0          7,285.7
039  037-commit-done-patch   sign-off PASS    +20.4      0         +7.0       0         0          7,142.3
040  038-commit-done-deriv.  sign-off FAIL    +4.1       0         n/a        0         n/a        n/a
041  038-commit-done-deriv.  release, 3 of 4  +20.4      0         +7.0       0         0          7,142.3
042  038-commit-done-deriv.  sign-off FAIL    +25.0      0         +6.7       0         0          7,285.7
043  038-commit-done-deriv.  sign-off OPEN    +25.0      0         +6.7       0         0          7,285.7
044  038-commit-done-deriv.  sign-off PASS    +20.4      0         +7.0       0         0          7,142.3
045  038-commit-done-deriv.  equiv OPEN       n/a        n/a       n/a        n/a       n/a        n/a
046  046-release-3.2         sign-off FAIL    +22.2      0         +8.1       0         0          7,099.4
047  046-release-3.2         sign-off FAIL    +22.2      0         +8.1       0         0          7,099.4
048  046-release-3.2         sign-off PASS    +22.2      0         +8.1       0         0          7,099.4
049  046-release-3.2         sign-off PASS    +23.9      0         +5.5       0         0          7,310.5
050  046-release-3.2         release PASS     +23.9      0         +5.5       0         0          7,310.5
===  ======================  ===============  =========  ========  =========  ========  =========  ==========

From run 003 on, WNS and hold are the sign-off figures after extraction
(hold at the worst corner and mode, shift at FF), and the DRC count is the
sign-off deck's. Run 003's sign-off ran on a layout of 43,264 cells.
Runs 007 and 008 were built from empty build folders, and run 009 from a
clean checkout of commit 607694b, which is release 1.0. Runs 010 to 012
are the power recovery of release 1.1, each built from an empty build
folder, and run 013 is release 1.1 from a clean clone of commit cf9fb3a; run 010 failed the goals and the records, run 011 the frozen
boundary, the DRC and the die goal. The build folders of runs 010 and 011
were lost before all their figures were committed, and the figures marked
lost could not be rebuilt. Runs 014 and 015 place spare cells for release 1.2;
run 014 failed ``constrained``, ``sdc``, ``equiv`` and ``rebuilt``, and
run 015 failed only ``rebuilt``, since its spare cell record was committed
after it. Run 016 is release 1.2 from a clean clone of commit 897c6f7.
Runs 017 and 018 are the functional patch of release 1.3 on release 1.2's
spares. Run 017 was stopped in its ``equiv`` check, so its hold figure
was not read, and run 018 failed only ``rebuilt`` beside the four checks
that release 1.3 leaves open. Run 019 is release 1.3 from a clean clone of
commit df9c078, a whole sign-off without the release bars, which ends
``SIGNOFF OPEN`` on those four checks. Run 020 is release 1.4 in all
layers, after the patch trial, and failed only ``rtl`` and ``mutants``,
whose RTL file list lacked the new clip unit; both passed once it was
listed. Run 021 is the whole sign-off with ``--record`` of a clean clone of
commit 6a77d7e, which passed. Run 022 is release 1.4 from a clean clone of
commit 6026a06, the whole sign-off at the release bars, which passed.
Runs 023 to 029 are release 2.0, the 1.2 GHz grade. Runs 023 and 025 to
027 went through the flow only, and their figures are the flow's final
report, with router markers as the DRC count and hold at FF in mode
``func``. Run 024 also ran the sign-off's ``crossings``, ``power``,
``clocks`` and ``electrical`` checks, and failed ``crossings``. Run 028 is
the whole sign-off with ``--record``, which passed, and run 029 is
release 2.0 from a clean clone of commit 89a3f98, the whole sign-off at
the release bars, which passed. Runs 030 to 032 are the first step of the
square derivative ``genipap_aqm_sq``. Run 030 took the derivative to
global route, its figures the flow's at that stage (hold at FF, area
without its 8,395.0 um2 of macros). Run 031 is the derivative's sign-off
``design``, ``bench``, ``coverage`` and ``mutants`` alone, and run 032 the
whole sign-off of ``genipap_aqm`` from the level-aware flow, which rebuilt
release 2.0's layout unchanged. Runs 033 to 035 are the derivative's
second step. Run 033 is its first full pass, the whole sign-off of commit
622de06, which failed ``goals`` (setup), ``rebuilt`` and ``record``, and
whose map hold and ECO hold have records of their own
(``033-map-macro-hold`` and ``033-eco-hold-floor``). Run 034 is the whole
sign-off with ``--record`` of commit 1b31900, which passed, with the
setup fix in ``034-setup-skew`` and the power in ``034-power``. Run 035
is the whole sign-off of ``genipap_aqm`` again after the shared flow
changed, which rebuilt release 2.0's layout unchanged. Run 036 is release
3.0 from a clean clone of commit cfe0b84, both levels at the release bars,
which passed, and its row gives the derivative's figures (``genipap_aqm``'s
equal run 035's). Runs 037 to 040 are release 3.1, the metal patch.
Run 037 is the whole sign-off of ``genipap_aqm_eco`` with ``--record``,
which failed on setup alone, and run 039 the same on the patch's seventh
attempt, which passed (record ``037-commit-done-patch``). Run 038 is the
derivative's first routed patch, whose figures are the router's own
timing at SS (hold not read), and run 040 the whole sign-off of
``genipap_aqm_sq_eco``, which ran on the fifth attempt's patch in place of
the fourth by mistake and failed on equivalence (record
``038-commit-done-derivative``, section 3). Run 041 is a clean clone of
commit e5f6ef2 at the release bars, stopped after its first three levels,
all of which passed; its row gives ``genipap_aqm_eco``'s figures. Runs 042
and 043 are the derivative's whole sign-off with ``--record`` on the
patch's sixth attempt, before and after the reference netlist kept the
base's register names, and run 044 is that of ``genipap_aqm_eco`` on the
renamed reference (record ``038-commit-done-derivative``, section 4).
Run 045 is the sign-off's equivalence alone on ``genipap_aqm_sq_eco``
rebuilt from a clean clone of commit b075d05, which left the same point
undecided (record ``038-commit-done-derivative``, section 5). Runs 046 to
049 are release 3.2, both levels laid out anew from the mended RTL. Run
046 is the whole sign-off of ``genipap_aqm`` with ``--record``, which
failed ``faults`` because the design files did not list the new testbench
checks, and run 047 the same with them as two more runs, stopped after
``design`` failed on 14 runs against the sign-off's 12. Run 048 is the
whole sign-off of ``genipap_aqm`` with ``--record`` on the same layout,
which passed, and run 049 that of ``genipap_aqm_sq``. Run 050 is release
3.2 from a clean clone of commit 21694e9, both levels at the release bars,
which passed, and its row gives the derivative's figures
(``genipap_aqm``'s equal run 048's; record ``046-release-3.2``). The standard-cell
power of every whole run from 009 on is tabled by class and unit in
``power/``, where it could be rebuilt. The main figures of the last
sign-off run of each level stand in ``signoff.csv``, written by the
sign-off command with ``--record``.
