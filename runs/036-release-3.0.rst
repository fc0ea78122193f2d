.. ============================================================================
.. 036-release-3.0.rst                 Release 3.0 of both levels
.. ============================================================================

====================================
Run 036: release 3.0, both levels
====================================

1. Release
==========

Release 3.0 is commit cfe0b84 and holds both levels: ``genipap_aqm`` as
release 2.0, whose layout it rebuilds unchanged, and the square derivative
``genipap_aqm_sq``, signed off for the first time in run 034. It adds to
release 2.0 the derivative's RTL, flow settings, sign-off configuration,
records and documents, the level-aware flow and own checks, and ``make
signoff`` for both levels.

2. Release run (run 036)
========================

Run 036 is a clean clone of commit cfe0b84 beside the locked limits, built
from an empty build folder by ``make signoff SIGNOFF_FLAGS="--release -j
10"``, which rebuilt release 1.0's layout for the frozen check, then each
level's layout, views and records, and ran each level's whole sign-off at
the release bars and its own checks, one level after the other, in
86 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 228 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS genipap_aqm: 31 passed; not applicable: antenna, levels, faults
   checks: 9 passed, 0 failed

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS genipap_aqm_sq: 31 passed; not applicable: frozen, antenna, levels
   checks: 9 passed, 0 failed

The following table gives the main figures of each level in run 036,
each within its recorded figures (``record``).

=============================  =================  ==================
Figure                         ``genipap_aqm``    ``genipap_aqm_sq``
=============================  =================  ==================
Setup slack at SS              +20.3 ps           +24.6 ps
Hold slack at FF               +7.0 ps            +6.7 ps
Power on the workload          31.27 mW           31.42 mW
Cell area                      7,142.3 um2        7,285.7 um2
Die area                       31,236 um2         29,636 um2
Synthesized cells              40,582             41,742
Throughput                     4.80 Gpixel/s      4.80 Gpixel/s
Record latency                 17 cycles          17 cycles
Sign-off checks passed         31                 31
Own checks                     9 of 9             9 of 9
=============================  =================  ==================

CI passed on a clean clone of commit cfe0b84 in 14 min 4 s, while run 036
shared the machine.

3. Not in the release
=====================

The views of both levels are built by ``make views`` and read back, and
none is committed, since they hold netlists, parasitics and layout. No row
stands in ``signoff/pending`` for either level.
