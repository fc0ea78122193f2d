.. ============================================================================
.. 033-eco-hold-floor.rst              Hold left by the routed ECO
.. ============================================================================

===========================================================
Run 033: hold left under the recovery floor by the ECO
===========================================================

1. Finding
==========

The routed trial of the derivative (flow of commit 6da8f89) ended its ECO
at +5.7 ps of hold at FF. Threshold recovery keeps hold at FF at or above
``eco_hold_floor`` (6 ps), because a parent's flat timing reads hold
inside a block 4 to 6 ps worse than the block does, so it wrote no
database and the flow stopped.

.. code-block:: text

   ECO: at FF before, hold WNS 5.7 ps
   ECO: at FF after, hold WNS 5.7 ps, 1 cells changed
   Recover: at FF, hold WNS 5.7 ps (floor 6.0 ps), setup WNS 122.1 ps

2. Cause
========

Hold repair reported eight ends that it could not bring to its margin.
The worst ends were scan inputs, each fed straight from a register whose
output also drives a functional path within 100 ps of a setup miss at SS:

.. code-block:: text

   u_intra/u_residual_row/p07_word[42]/QN -> u_intra/u_residual_row/p06_transform[1][0]/SI
     clock 118.5 launch, 137.5 capture, clock-to-Q 26.9, wire 0.1, hold 8.1, slack 5.7

The hold session keeps its buffers off such guarded nets first, so that a
hold buffer does not cost a setup path at SS, and repairs what is left
with the guards open to ``guarded_hold_margin``. That margin is 5 ps, set
for the repairs after the clock tree and at global route, where more
routing is still to come. In the ECO it sits below the 6 ps floor, so
ends between 5 and 6 ps were accepted by the ECO and refused by recovery
after it.

3. Fix
======

The derivative's ECO repairs ends left on guarded nets to
``eco_guarded_hold_margin``, 8 ps, above the floor, and the earlier stages
keep ``guarded_hold_margin``. ``genipap_aqm`` keeps release 2.0's stage,
which takes the guarded ends to 5 ps. Its ECO starts at +2.9 ps at FF and
ends at +7.5 ps with the guarded nets closed, above the floor, and with
the derivative's margin it ended at +8.4 ps with one more buffer, which
would have changed release 2.0's layout. The latent flaw is therefore
left in ``genipap_aqm``'s flow, where it has not bitten.

4. Results
==========

In run 033 (commit 622de06) the ECO found 5.1 ps at FF, repaired the
guarded ends with 3 buffers, and left 8.3 ps. Threshold recovery then ran
and the flow reached its final database.

.. code-block:: text

   ECO: at FF before, hold WNS 5.1 ps
   ECO: 3 cells added, 0 resized, 0 moved, 3 rewired, 0 removed, 530 nets to route again
   ECO: at FF after, hold WNS 8.3 ps, 6 cells changed
   Recover: at FF, hold WNS 8.3 ps (floor 6.0 ps), setup WNS 126.4 ps

===========================  ==============  ========
Figure                       Trial           Run 033
===========================  ==============  ========
Hold at FF after the ECO     5.7 ps          8.3 ps
Final database               none            written
Sign-off hold at FF          not run         +6.7 ps
===========================  ==============  ========

Recovery swapped nothing in run 033, since setup was under its 20 ps
floor at SS (+11.2 ps after the ECO). The setup of that run is taken up in
run 034's record.
