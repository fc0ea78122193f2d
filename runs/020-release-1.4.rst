.. ============================================================================
.. 020-release-1.4.rst                 Release 1.4, patch trial and all layers
.. ============================================================================

==============================================
Runs 020 and 021: patch trial and release 1.4
==============================================

1. Aim
======

Release 1.4 has the function of release 1.3 (CLIP in STRENGTH bits 11:8,
offsets clipped to plus and minus CLIP, ID 0x4151_4D02) and closes what
release 1.3 left open. Release 1.3's patch on release 1.2's spares missed
setup by 1,169 ps at SS in run 019, because its RTL put the comparison
with CLIP inside the offset arithmetic. Release 1.4 first rewrites the
clip in a form that a patch can carry and tries the patch again, judged at
SS before any routing. Should no form show the goal's 15 ps, the release
is built in all layers by release 1.2's flow, with its spare field and the
boundary of release 1.0.

2. The RTL of release 1.4
=========================

The normalization unit computes release 1.2's offsets, clipped at 12, as
nets of their own before and after the lane gating, and a unit per lane
(``rtl/aqm_offset_clip.sv``) selects after them: release 1.2's result
passes unless the magnitude passes CLIP or 12. ``make offset-rule`` proves
the unit against release 1.3's (``df9c078``), register by register:

.. code-block:: text

   offset rule: PASS, aqm_normalize of the RTL equals that of df9c078, 74 of 74 compare points proved, 907 state elements paired by name, 14 s

With ``OFFSET_RULE_BAD=1`` (a base limit of 13) it fails at 108 points.
The testbench of release 1.3 passes unchanged (12 of 12), and ``git diff``
of ``tb/`` and ``model/`` against ``df9c078`` is empty.

3. Patch trial
==============

The trial (specification, section 8.5, ``make patch-estimate``) splices the
patch at the base's own offset nets, moves their loads outside the base's
offset logic to the patch, and times the result at SS before routing, the
base's nets on extracted wires and the patch's on placement estimates.
Timed so, release 1.2 without a patch has 19.8 ps, as its flow's final
report. Three forms of the select were tried on release 1.2's database.
Each finds the same 30 base nets that carry the kept offsets, 21 of them
with loads outside the base logic (147 pins), and besides the select
patches the read data of the register port (ID and CLIP) and the 12 new
registers, which go onto spare flip-flops behind three spare gates.

=====  ===============================  =====  ===================  ==========  =========
Form   Select                           Cells  Spares (mapping)     Setup (ps)  Slew, cap
                                                                                misses
=====  ===============================  =====  ===================  ==========  =========
1      RTL of release 1.4               212    352 (speed, 27       -1,607.5    241
                                               substituted)
2      clipped magnitude, excess        218    334 (speed, 14       -1,658.0    225
       over 12                                 substituted)
3      base result saturated, excess    235    331 (area, 11        -3,251.8    277
       over 12 from the product                substituted)
=====  ===============================  =====  ===================  ==========  =========

Form 1 is the committed RTL. Forms 2 and 3 replaced the unit's select with
the following lines, on the same magnitude (form 3 takes the clipped
magnitude from the base result).

.. code-block:: systemverilog

   // form 2
   assign clipped   = over_base ? 4'd12 : magnitude[3:0];
   assign past_clip = clipped > clip;
   // form 3
   assign base_magnitude = base[7] ? -base[3:0] : base[3:0];
   assign past_clip      = base_magnitude > clip;
   // both, with over_base = magnitude > 12, and sign the product's sign in
   // form 2 and the base result's in form 3
   assign band    = over_base & clip[3] & clip[2] & (clip[1] | clip[0]);
   assign excess  = (magnitude > 8'd15) ? 2'd3 : magnitude[1:0];
   assign step    = (excess < clip[1:0]) ? excess : clip[1:0];
   assign limited = past_clip ? clip : {2'b11, step};
   assign offset  = (past_clip | band) ? (sign ? -{4'd0, limited} : {4'd0, limited}) : base;

Every form keeps the base's offset path, and in the new netlist form 1
adds three levels after it. The select, however, needs 210 to 235 cells
of the full library, which the spare kinds (x1, no AND, OR or MUX) turn
into 331 to 352 cells, 70% to 74% of the 475 logic spares, while 149 lie
within 20 um of the normalization unit. The worst path of form 1 leaves
the base's offset logic at 722 ps, after the round-up's test of the
product's low bits, and passes 9 spare cells in 8 clusters (rows r00 to
r07), each driving 9 to 43 fF of wire at 94 to 354 ps a stage, before the
moved loads reach the head register at 2,775 ps. The following lines are
from its report.

.. code-block:: text

   Function estimate: setup -1607.5 ps at SS on placement wires, through the patch -1607.5 ps from u_normalize/product[1][9]$_DFF_P_/QN to u_normalize/head_entry[9]$_DFFE_PP_/D, 241 slew or capacitance misses

``make eco-check`` proves form 1's patched netlist against the trial's
netlist of the new RTL (1,093 registers and 144 outputs), so the splice is
right and only its timing fails. No form was routed. Release 1.4 is
therefore built in all layers.

4. Release 1.4 in all layers
============================

Release 1.4 is built from an empty build folder by release 1.2's flow with
the new RTL. Marking the offset nets kept in the release's synthesis, as
the trial does, cost 70 um2 of cells (6,742.9 against 6,671.9 um2 after
routing) and 0.2 mW (27.52 against 27.31 mW, over the goal of 27.5), so
the release's synthesis leaves them free. The flow's final report gave
+20.0 ps at SS, 41,817 cells and 867 hold buffers.

Run 020 is the whole sign-off of that build with ``--record``. It passed 28
checks and failed ``rtl`` and ``mutants``, which read the RTL files of the
design file, where ``rtl/aqm_offset_clip.sv`` was missing. With the file
listed, both passed in a run of their own (``--only rtl,mutants``). The
project's own checks passed 9 of 9, and the views were read back
(``views-check``, 0 of 4 readings failed), matched the database at both
corners (``views-arcs``, 0 of 2 corners failed, which release 1.2 missed at
SS), and reached one pin on each edge from a parent (``views-access``).
``make views-lef`` found the abstract equal to release 1.2's.

Run 021 is the whole sign-off with ``--record`` of a clean clone of commit
6a77d7e, built from an empty build folder. It passed (``SIGNOFF PASS``, 29
checks, and ``lock``, ``antenna``, ``levels``, ``faults`` and ``record``
not applicable), rebuilt the records equal to the committed ones, and gave
every figure of run 020. The own checks passed 9 of 9 again. Its figures
stand in ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS genipap_aqm: 29 passed; not applicable: lock, antenna, levels, faults, record
   checks: 9 passed, 0 failed

Run 022 is the release run: a clean clone of commit 6026a06, which adds
only a sentence of the checks document to run 021's tree, built from an
empty build folder on a newly installed machine with
``make signoff SIGNOFF_FLAGS="--release -j 10"`` and an empty ``HOME``. It
passed at the release bars (``SIGNOFF PASS``, 30 checks, with ``lock``,
``antenna``, ``levels`` and ``faults`` not applicable). ``record`` compared
the 21 figures of ``runs/signoff.csv`` and passed 21 of 21, every figure
of the sign-off report equals run 021's, the records were rebuilt equal,
and the own checks passed 9 of 9. ``make equiv-final`` proved the final
netlist equal to the RTL (625 of 625 and 30,444 of 30,444 compare points,
18 register copies). In the same build folder the views were read back
(``views-check``, 0 of 4 readings failed), matched the database at both
corners (``views-arcs``, 0 of 2 corners failed) and reached one pin on
each edge from a parent (``views-access``), and ``make views-lef`` found
the abstract equal to release 1.2's cover abstract (316 pins, 73
obstructions on 9 layers).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 280 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS genipap_aqm: 30 passed; not applicable: lock, antenna, levels, faults
   checks: 9 passed, 0 failed

The following table compares release 1.4 (runs 020 to 022) with release
1.3 (run 019) and release 1.2 (run 016).

==========================  ===========  ===========  ===========
Figure                      Run 016      Run 019      Run 022
==========================  ===========  ===========  ===========
Setup slack at SS (ps)      +23.6        -1,168.9     +22.7
Hold slack, worst (ps)      +12.2        +12.1        +9.5
Workload power (mW)         27.38        27.38        27.31
Cell area (um2)             6,683.2      6,683.2      6,671.9
Placed cells                42,394       42,394       41,817
Slew misses at SS           0            282          0
Spares used                 0            290          0
``equiv``                   pass         open         pass
==========================  ===========  ===========  ===========

5. Release 1.3's equivalence of the routed netlist
==================================================

``make equiv-final`` was inconclusive on release 1.3's patched netlist.
The cause was found on that netlist: the four ``clip_latched`` flip-flops
sit on spare flip-flops behind a spare clock gate, a copy of the unit's
data gate with no partner of its name in the reference, so the checker's
staged proof left those four registers undecided at the first frame and
then found no relation between the registers. Moving the four flip-flops
to the data gate's clock, or folding the copy into its source when the
single netlist is written, gave a full proof (625 and 30,328 compare
points, 52 s). Release 1.4 routes no patch, so the fold is not part of its
flow, and its routed netlist is proved as release 1.2's was.

6. Misses and items not checked
===============================

* No form of the patch met the clock, so release 1.4 is not a metal-only
  change. Its masks are all new.
* The trial's forms 2 and 3 were run with the unit's select replaced as in
  section 3. Only form 1 is in the repository, and form 2 ran before the
  ``XOR2``, ``XNOR2`` and ``OAI22`` spares could stand in for a short kind.
* The trial's timing takes the patch's nets from placement estimates, not
  from routed wires.
* The mutant of ``u_edge_motion.p06_last`` still survives in the
  sign-off, and ``make edge-reset`` catches it on the RTL.
* The sign-off's ``rtl`` check proves 6,648 of 7,354 registers' next
  states and leaves 706 to random cycles (64 runs of 20,000 cycles, no
  difference; run 022): adder and multiplier registers of u_intra,
  u_normalize, u_block and u_edge_motion. Release 1.2's synthesis left 323
  points of u_intra so. ``make equiv-final`` proves the final netlist equal
  to the RTL in full, but, like ``equiv``, with ``scan_en`` low only.
* SRAM timing, power and IR figures are estimates from typical-only views.
  The DRC deck covers 69 of 345 windows. No chip-level flat timing was run.
* The locked limits state cells = 100000, a ceiling twice the planned
  estimate of about 50,000.
