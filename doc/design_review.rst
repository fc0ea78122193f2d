.. ============================================================================
.. design_review.rst                   Findings of the plan review
.. ============================================================================

=========================
Genipap-AQM design review
=========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each finding below was shown with a failing case. The
following table gives the case, its severity, the fix taken into the
specification and the testbench run or flow run that covers it. Runs are
named by their plusargs (``+test=NAME``). The findings on later releases
are given in sections 2 to 8.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The register master's 500 MHz edge can lie 1 ns from ``clk_axil``,
       because the divider starts on either ``clk`` phase. An input then
       arrives with -30 ps of slack that static timing against the internal
       clock never shows.
     - Serious
     - ``clk_axil`` is forwarded on ``s_axil_aclk``, the master clocks its
       side with it, and the AXI4-Lite ports are timed against that pin.
     - Sign-off timing of mode ``func``. Every run, since the bench's
       register master runs on ``s_axil_aclk``.
   * - R2
     - A divider in the register reset stops ``clk_axil``, so the register
       file's synchronous reset never acts and ``bvalid`` can stay high.
     - Serious
     - The divider runs through a reset of either domain alone. The
       register domain is held in reset for 8 ``clk`` cycles after its
       reset ends, so it sees ``clk_axil`` edges in reset.
     - ``axil_reset``, ``both_resets``, four-state reset simulation.
   * - R3
     - A registered ready accepts a beat at the edge where the reset
       acts, and the beat is then lost.
     - Serious
     - Every ready and output valid is gated by its domain's synchronized
       reset.
     - Handshake assertions of ``core_reset``, ``axil_reset`` and
       ``both_resets``, with an access in the first cycle after each reset.
   * - R4
     - Normalization of frame N used frame N+1's strength and count once
       N+1 started.
     - Serious
     - The normalization unit latches count, reciprocal and strength at
       the frame's last beat and keeps them until its offsets are sent.
     - ``settings``.
   * - R5
     - Writes of a new size and reciprocal straddling a frame start tore
       the settings of that frame.
     - Serious
     - A shadow copy is taken only at a frame start after a commit.
     - ``settings``, whose writes straddle a frame start.
   * - R6
     - The corner pixels of sub-blocks 0, 4, 8 and 12 were overwritten
       before use.
     - Serious
     - The corner of a block's first sub-block is kept in a register, and
       the previous block's right column is held until its corners are
       taken.
     - ``random_3x2``, ``corner``.
   * - R7
     - In a frame one block wide the top row came from line buffer words
       written after any prefetch.
     - Minor
     - The neighbour store supplies the previous block's bottom row.
     - ``narrow``.
   * - R8
     - An admission rule that waited for the old frame's map read
       deadlocked on a 1 x 1 frame followed by a 3 x 2 frame.
     - Serious
     - The wait moved to the map write, and words beyond the old frame's
       count are free.
     - ``narrow``, throughput figure of ``workload``.
   * - R9
     - A one-cycle error pulse between two ``clk_axil`` edges was lost,
       and a two-cycle clear strobe could clear a new error.
     - Serious
     - Status is kept on ``clk`` as levels, and every write strobe lasts
       exactly one ``clk`` cycle.
     - ``errors``, at both ``clk_axil`` phases and with a clear meeting a
       new error.
   * - R10
     - Four full prediction paths would need 31,000 to 52,000 cells in the
       intra unit alone.
     - Serious
     - The source is transformed once, and DC, horizontal and vertical
       SATDs are formed from its sparse corrections.
     - First synthesis, counted by unit in ``runs/``. Every run compares
       with the model in every mode.
   * - R11
     - A core sized before the scan swap starts at 56%, not 54%.
     - Minor
     - The outline counts every flip-flop at the scan flip-flop's area.
     - Floorplan check after the scan swap.
   * - R12
     - The whole 2% IR-drop limit is given to the block and leaves nothing
       for the chip grid.
     - Minor
     - None. The block is one level and 2% is its own figure, measured
       from its M9 pins. The integration notes give the feed and the
       drop found.
     - Sign-off check ``ir``.
   * - S1
     - New settings committed during frame N reached frame N's last block
       and its normalization once frame N+1 followed without a gap.
     - Serious
     - The block unit latches the edge weight at each block's last beat,
       and the normalization unit its settings at the frame's last beat,
       both before the next frame's copy can be taken.
     - ``settings``, frames back to back.
   * - S2
     - A 1 x 1 frame after a 120 x 68 frame latched its settings into the
       normalization unit while the long frame's offsets were still
       being sent.
     - Serious
     - The last block of a frame is admitted only after the previous
       frame's last offset beat was sent.
     - ``settings``, with the offset stream held back.
   * - S3
     - A second map write arrived while the first still waited, and one
       log value was lost.
     - Serious
     - A two-entry map write queue, with an entry reserved when a block is
       admitted.
     - ``large``, whose second frame's map writes wait for the first
       frame's held reads until the input stops, bit-exact afterwards.
   * - S4
     - Asynchronous assertion of a reset changed readies and valids at
       arbitrary times and could give a clock gate a runt pulse.
     - Serious
     - Both reset edges pass through the synchronizer flip-flops, and the
       AXI4-Lite readies and valids change only on ``clk_axil`` edges.
     - ``core_reset``, ``axil_reset``, ``both_resets``.
   * - S5
     - With both resets asserted the divider's gate was held open, so the
       register master received a 1 GHz clock.
     - Serious
     - ``clk_axil`` stops low after three cycles with both domains in
       reset and restarts at 500 MHz.
     - ``both_resets``, which measures every ``s_axil_aclk`` period.

2. Release 1.1 changes
======================

The changes of release 1.1 (clock gates in synthesis and in the SRAM
wrappers, the scan order by clock branch, hold repair one corner a
session, the threshold recovery stage and the frozen outline and pins)
were read against the requirements and the release 1.0 layout before the
release run. The following table gives each finding, its severity, what
was done and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 28 23

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1.1-1
     - Synthesis gates registers whose enable depends on a stream
       handshake input. A gate's enable must be settled before the rising
       edge at the gate, which lies earlier than the edge at the registers
       behind it, so a late handshake from the parent has less time at the
       gate than it had at a register's multiplexer.
     - Minor
     - No change. Six gates of the synthesized netlist have such an input
       in their enable cone: two in the block unit behind
       ``m_axis_rec_tready``, three in the pixel input and one in the
       register file behind ``s_axis_pix_tvalid`` (counted by a timer query
       of each gate's enable fan-in). Each gate's enable has the cell's
       setup and hold check, so these paths are timed from the ports'
       budgets like any other port path.
     - Sign-off timing of mode ``func``, which includes every port path
       (setup slack in the run record of release 1.1).
   * - R1.1-2
     - The floorplan check compared utilization with the target to within
       0.5 points both ways. With the release 1.0 outline fixed and fewer
       cells it would fail a correct floorplan, and it did not check that
       the core is the release 1.0 core.
     - Minor
     - The check now requires utilization at most 54.5% and a core of
       2520 sites by 808 rows.
     - ``make floorplan-check``, seen failing on a floorplan with the
       outline derived before the release 1.0 outline was fixed.
   * - R1.1-3
     - Most of the power saved lies in the SRAMs, whose power comes from
       their typical-only views and the specification's macro energy, so
       the saving is a model figure and not a measured one.
     - Minor
     - The run record and the integration notes give the SRAM share as an
       estimate and the standard-cell saving on its own.
     - Run record of release 1.1, power table by class.

3. Release 1.2 changes
======================

Release 1.2 adds spare cells in the base layers and keeps the function of
release 1.1. The findings on it are given in the following table, with
what was done and the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1.2-1
     - The test enable of each clock gate had been traced to ``scan_en``
       by a one-off query that was not kept. The six gates in front of the
       SRAMs have no register behind them, so no scan test shows a gate
       whose test enable is tied.
     - Minor
     - An own check traces the ``SE`` pin of every clock gate, spare gates
       included, back to the ``scan_en`` port through buffers and an even
       number of inverters. Run 015 has 74 gates, all reached.
     - ``make test-enable``, seen failing with one gate's test enable tied
       low (``TEST_ENABLE_BAD=1``).
   * - R1.2-2
     - The clock gating table gave free-running groups a reason but no
       share of cycles in which their value changes, which a later power
       release needs to rank them.
     - Minor
     - The table gives each free-running group's share of workload cycles
       with a change, counted on the RTL by a monitor in the workload run.
     - ``make clock-gating-table``, seen failing with one group's count
       left out (``CLOCK_GATING_LEAVE_OUT``).
   * - R1.2-3
     - The layout had no spare cells, so no change after tape-out could be
       made in the metal layers alone.
     - Major
     - Release 1.2 places 25 clusters of spare cells on a 27 um grid after
       global placement (specification, section 8.4).
     - Spare cell record, rebuilt at every whole sign-off.
   * - R1.2-4
     - Spare flip-flops behind a gate whose functional enable is tied low
       have no clock in the ``func`` mode. The scan input of the flip-flop
       after each on its chain then has no timed path there, and the
       sign-off failed ``constrained``, ``sdc`` and ``equiv`` (run 014).
     - Major
     - The spare gates' functional enable is tied high, so the spare
       flip-flops are clocked in every mode and load 0. A patch register
       still takes its enable at the gate.
     - Sign-off run 015, ``constrained``, ``sdc`` and ``equiv`` passed.

4. Release 1.3 changes
======================

Release 1.3 makes the CLIP change in the metal layers on release 1.2's
spare cells. The findings on it are given in the following table, with
what was done and the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1.3-1
     - The offset path of the normalization unit closes with 43 ps in the
       base, and the change sits on it. A patch of x1 spare cells, most
       of them far from the unit, cannot meet the clock there.
     - Major
     - Not fixed in the metal layers. Three assignments were tried and
       the miss stands in ``signoff/pending``. The specification, section
       8.5, gives what a base for such a change would do.
     - Sign-off ``slack`` and ``goals``, run record 017.
   * - R1.3-2
     - The abstract's obstructions follow the block's wires, so a patch
       changes them on the layers it routes on, and a parent that routes
       over the macro must take the new abstract.
     - Minor
     - The integration notes say so. The pins and the size are unchanged.
     - ``make views-lef``, which fails on the obstructions of M3 to M7.
   * - R1.3-3
     - Random simulation of the two netlists missed read data bits of the
       register port whose change shows only at one address, and took
       nets of the base for patch inputs that agree with the new logic on
       every pattern but one rare case.
     - Major
     - Every register of the changed units is proved by SAT, so is every
       net of the base that the patch reads, each net that it replaces is
       proved to match with the new registers at their reset values, and
       every register behind those nets is proved. The patched netlist is
       proved again before routing.
     - ``make eco-check``, seen failing with two inputs of one patch cell
       swapped (``ECO_CHECK_BAD=1``).

5. Release 1.4 changes
======================

Release 1.4 has the function of release 1.3 and the spare field of release
1.2. The findings on release 1.3 that it answers are given in the
following table, with what was done and the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1.4-1
     - The patch of release 1.3 was slow because of the form of the
       change. The RTL put the comparison with CLIP inside the offset
       arithmetic, so the patch rebuilt the magnitude, the comparison, the
       select and the sign in series on the offset path. Its three
       assignments kept the same patch.
     - Major
     - The RTL of release 1.4 keeps release 1.2's offsets as nets and
       selects after them. Three forms of the select were tried as
       patches and timed at SS before routing. All missed by 1.66 ns or
       more, so release 1.4 is built in all layers (specification, section
       8.5).
     - ``make offset-rule`` (fails with ``OFFSET_RULE_BAD=1``),
       ``make patch-estimate``, run record 020, sign-off ``slack`` and
       ``goals`` of run 021.
   * - R1.4-2
     - The patch of release 1.3 took 275 logic spares where 149 lie within
       20 um of the normalization unit. The far spares gave the slew
       misses and the FF miss from ``m_axis_qp_tready``.
     - Major
     - The trial counts the spares by kind and the slew and capacitance
       misses before routing. Every form of the select needs 330 to 340
       spares, so no form was routed.
     - ``make patch-estimate``, run record 020, sign-off ``electrical``
       of run 021.
   * - R1.4-3
     - The ``equiv`` row of release 1.3 named the tool, but the undecided
       registers came from the flow, which compared the layout with a
       fresh synthesis whose u_intra differs from the one that the layout
       was built from.
     - Minor
     - Release 1.4's layout is built from the netlist that sign-off
       compares it with, so no such row stands.
     - Sign-off ``equiv`` of run 021.
   * - R1.4-4
     - ``make equiv-final`` was inconclusive on the patched netlist, and
       the abstract's obstructions followed the block's own wires, so a
       metal change altered the abstract and a chip router could use its
       gaps.
     - Minor
     - The routed netlist of release 1.4 is proved against its RTL. The
       abstract covers M1 to M7 over the whole block and keeps its pins on
       the edge (integration notes, section 8).
     - ``make equiv-final``, ``make views-lef`` (fails with
       ``LEF_COMPARE_BAD``), ``make views-check``, ``make views-access``.
   * - R1.4-5
     - A clean checkout without python-sat stopped at the patch stage, and
       no committed step installed it or pinned its version.
     - Minor
     - ``requirements.txt`` pins every package that the flow's Python
       imports, ``make python-packages`` installs them, and CI runs it.
     - CI on a clean clone, ``make python-packages``.

6. Release 2.0 changes
======================

Release 2.0 is the 1.2 GHz grade of the block, with release 1.4's function
and release 1.0's boundary. Its plan (specification, section 11) was
reviewed in the same way. The following table gives the findings, what was
done and the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An output flip-flop loaded from the synchronized reset would clear
       one edge late, so a stream handshake would complete in the first
       cycle of a core reset.
     - Major
     - Each handshake output is one flip-flop followed only by the AND
       with ``~core_reset``, the synchronized reset itself. Copies of the
       synchronizer's last stage for each edge were tried and failed the
       sign-off's crossing check (run 024), so they were removed.
     - Bench ``+test=core_reset`` and ``+test=both_resets`` on the RTL,
       and sign-off ``bench`` and ``gatesim`` on both netlists (run 028).
   * - G2
     - A registered ready with the data taken straight from one flip-flop
       either repeats a beat or halves the offset rate, so a 120 x 68
       frame's 2,040 offset beats would take 4,080 cycles.
     - Major
     - The record and offset ports have two output entries and a read
       select, and the ready selects between two next states of the
       select and valid flip-flops. The offset read credits grow from 8 to
       9 to keep the full rate with the sent beat seen one cycle later.
     - Bench ``+test=workload`` and ``+test=backpressure``, and the
       sign-off goal of at least 4.78 Gpixel/s (run 028).
   * - G3
     - Stage moves alone would leave about 285 ps negative, since p15 and
       p16 hold 458 ps at 833 ps while the other stages need about 740 ps
       more.
     - Major
     - Synthesis and repair at 833 ps close every stage without a
       multicycle path. Only the frame sum moves, to p18. The stage budget
       is tabled in specification section 11.3.
     - ``make stage-slack`` and the stage slack record of run 028, sign-off
       ``slack`` at SS.

7. Square derivative
====================

The derivative ``genipap_aqm_sq`` keeps release 2.0's function and
boundary budgets with two 256x256 map macros and a square outline. Its
plan (specification, section 12) was reviewed in the same way, and its
first step once more (D5 to D7). The following table gives the findings,
what was done and the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 120 x 68 frame is normalized while rate control takes one offset
       beat in four, so bank 0 is read once every 32 cycles. The next
       frame's word 0 is written about 4,113 cycles into that frame, and a
       word served from the macro output over its four requests takes the
       new frame's data, so up to 12 offsets are wrong.
     - Major
     - Every request reads its word from the macro again, and the quarter
       is selected only in the cycle after the read (specification,
       section 12.3).
     - Bench ``+test=backpressure``, whose last part takes a 120 x 68
       frame's offsets one beat in seven cycles while the next frame's
       words 0 to 2 are written, on the RTL and netlists of both levels.
       Seen to fail with the fix taken out
       (``tests/faults/map_output_reused.patch``, run record 030).
   * - D2
     - The offset stream stalls early in a 120 x 68 frame's
       normalization. The next frame's word 2 completes and waits on the
       interlock, and block 48, admitted while nothing waited, writes its
       log into the gather register over word 2.
     - Major
     - A block is admitted only while no finished word waits on the
       interlock and the word that takes the next log may be written
       (specification, section 12.4).
     - Bench ``+test=large``, whose last part holds the offsets for more
       than 12,000 cycles while the next frame crosses three word
       boundaries, on both levels. Seen to fail with the fix taken out
       (``tests/faults/map_admission_unchecked.patch``, run record 030).
   * - D3
     - At 62% starting utilization the square would be about 161 um a
       side, with about 12 of 17 points of area saved by utilization
       alone, and eleven times the pin density at the map macros' edges.
     - Major
     - The square keeps 54% starting utilization: 171.504 x 172.800 um,
       29,635.9 um2, 53.96% at the floorplan (run 030).
     - ``make floorplan-check LEVEL=genipap_aqm_sq`` in CI, and the
       locked die area goal of 29,630 to 29,640 um2, fixed at the
       derivative's RTL freeze.
   * - D4
     - Partial words: a frame's last word holds fewer than sixteen logs
       (1 x 1, 3 x 2, 17 x 1 blocks), and the previous frame's partial last
       word is never read four times, so a word interlock counting four
       reads would never free it.
     - Major
     - A frame's last log writes the partial word, and a word counts as
       read once all of the frame's requests are read (specification,
       section 12.2). The existing ``core_reset`` run found the second
       case on the first RTL, and the interlock was mended before it
       landed.
     - Bench ``+test=narrow``, whose last part streams 1 x 1, 3 x 2,
       25 x 2, 17 x 1, 13 x 3 and 1 x 1 frames back to back with two
       frames' offsets held, and ``+test=core_reset``.
   * - D5
     - The interface document gave nothing of the derivative, whose pixel
       input stops earlier than ``genipap_aqm``'s while the offset stream
       is held.
     - Minor
     - Interface section 7 gives the derivative's rule for
       ``s_axis_pix_tready`` and every other difference at its ports.
     - Bench ``+test=large``, which stops at blocks 33 and 49 on the
       derivative and 40 and 60 on ``genipap_aqm``.
   * - D6
     - ``rtl/genipap_aqm_sq.sv`` is a copy of ``rtl/genipap_aqm.sv`` with
       the map instance changed, so a later change to one top could miss
       the other.
     - Minor
     - ``scripts/check_tops.py`` requires the two tops equal but for the
       banner, the module name and the map instance.
     - ``make tops-check`` in CI, seen to fail with ``TOPS_CHECK_BAD=1``
       (doc/checks.rst, section 2).
   * - D7
     - CI ran only ``lock``, ``design`` and ``bench`` on the derivative.
     - Minor
     - CI runs ``coverage`` and ``mutants`` on both levels, the four jobs
       side by side.
     - ``.ci/run``, 14 min 54 s on a clean clone.

8. Release 3.1 changes
======================

Release 3.1 adds STATUS.COMMIT_DONE at both levels as a metal patch on
release 3.0's layout (specification, section 13). Its plan was reviewed in
the same way, which gave E1 to E5, and E6 was found while the RTL was
written. The following table gives the findings, what was done and the
run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A bit that sets on every copy reports a commit that is still
       pending. The driver writes COMMIT in the cycle before the frame's
       first beat waits in the skid register, so ``shadow_load`` and
       ``commit_strobe`` are high together. The copy is taken and the bit
       sets, but CONTROL bit 0 stays 1. The driver then writes the next
       frame's first settings, and the next frame start copies them half
       written.
     - Serious
     - The bit sets when CONTROL bit 0 falls
       (``shadow_load & ~commit_strobe``) and is named COMMIT_DONE
       (specification, section 13.1).
     - Bench ``+test=registers``, whose COMMIT_DONE part sweeps a commit
       across the copy, and the row on it in the interface's table of
       requests that meet (section 4).
   * - E2
     - The existing bench cannot stay unchanged. Every run takes a copy
       after its core reset, so the whole-word compares of STATUS (0x4
       and 0x7) and IRQ_ENABLE (0x7) and the clear of 0x7 read bit 3 set
       and fail.
     - Serious
     - The bench patch changes each such expected value to the new one,
       and the release's run record lists every changed line with its old
       and new value. The interrupt loop covers bit 3. No test is dropped
       or loosened.
     - The bench on the patched RTL and on both patched netlists.
   * - E3
     - Equivalence against a flat synthesis of the patched RTL is likely
       to stay undecided. In release 1.3 the flat synthesis rebuilt the
       intra unit's adders differently from the base, and the proof was
       left undecided.
     - Serious
     - The reference netlist takes every unchanged unit from release
       3.0's netlist and synthesizes the register unit alone, and the
       rectification uses the same netlist. The ``rtl`` check compares
       the patched layout with the patched RTL.
     - Sign-off ``equiv`` and ``rtl`` of both patched configurations.
   * - E4
     - A base rebuilt from the current tree cannot show that it is the
       taped-out layout. The patch settings in the flow's shared settings
       file change for release 3.1, so the rebuilt base differs from
       release 3.0's, and the frozen check compares the patch with that
       same rebuild and passes.
     - Serious
     - The base is built from commit cfe0b84 into a folder of its own and
       checked against release 3.0's final DEF by checksum. It is both the
       start of the patch and the start of the frozen check, and release
       3.1's patch settings are kept in ``eco/settings.tcl``.
     - Sign-off ``frozen``, and ``make release-3.0``, which fails unless
       the rebuilt base equals release 3.0's final DEF.
   * - E5
     - A fallback in all layers would change the base masks after
       tape-out. A level misses setup after three attempts, and a build in
       all layers takes new base masks and fails its own base-layer check.
     - Serious
     - A missed target stays in the pending list with its best figure and
       cause, and release 3.1 is then the best patched database
       (specification, section 13.7).
     - The release's pending list (``signoff/pending``) and the README.
   * - E6
     - The set term ``shadow_load & ~commit_strobe``, taken literally,
       sets COMMIT_DONE in a core reset cycle in which ``shadow_load`` is
       high, although the core reset wins over the copy and CONTROL stays
       1.
     - Minor
     - The bit sets on the fall of CONTROL bit 0 itself
       (``commit_pending & ~commit_pending_next``), which leaves out the
       core reset.
     - Sign-off ``rtl`` and ``equiv`` of both patched configurations
       against the patched RTL, and the core reset checks of the bench.
   * - E7
     - The patch trial dropped the base's extracted wire of a touched net
       only for top-level nets: it compared the database's names, which
       escape a unit's divider, with the SPEF's, which do not. Every
       touched net inside a unit was timed on the base's wire without the
       patch's branch, so that the trial read ``genipap_aqm``'s read data
       bit 3 at +63.3 ps and the derivative's COMMIT_DONE at +9.3 ps.
     - Serious
     - The names are compared without escapes, the trial prints how many
       touched nets it times on placement estimates, and the estimate
       takes the extraction rules' layer RC. The trial's offset was
       measured again on ``genipap_aqm``'s signed-off patch.
     - ``make patch-trial`` at both levels (+5.3 ps and -47.4 ps on the
       same patches), against the router's timing and run 039's sign-off
       (run records 037 and 038).
   * - E8
     - The reference netlist took the register unit's registers with the
       names that a synthesis of the unit alone gives them, whose register
       kinds differ from the base's (``$_SDFFE_PP1P_`` against
       ``$_DFFE_PP_``). The sign-off's equivalence of the derivative's
       patch then failed on 609 registers outside the unit, ``irq`` and
       four macro inputs, while ``rtl`` passed, and run 040's failure was
       taken for a fault of that run's patch. Base nets were also matched
       to the unit's ports by simulation alone.
     - Serious
     - Each register of the unit that the base has keeps the base's
       instance name, and every match across the two netlists is proved
       by SAT. ``genipap_aqm``'s patch from the new reference equals run
       039's byte for byte.
     - Sign-off ``equiv`` of both patched configurations (runs 042 to
       044, run record 038, section 4); one point of the derivative's
       stays undecided and open in ``signoff/pending``.
