.. ============================================================================
.. checks.rst                          Own checks of the Genipap-AQM macro
.. ============================================================================

==========================
Genipap-AQM own checks
==========================

1. Scope
========

Genipap-AQM is signed off by the installed ``signoff`` command. A few
targets of the specification are not judged there: the share of SLVT cells,
the insertion delay and skew of the clock tree, the slack of each pipeline
stage, the scan chains and the register copies, the state of the control
outputs after reset, and the block ends of the edge and motion unit after a
core reset, which no port shows.
The project measures these with its own short checks. The block is
implemented as one level with no hardened partition, so there is no
hierarchy to time flat, and no flat timing check is made. Each check prints
its figures and a last line that holds its verdict, and it exits with 0
only when the target is met. A check that cannot run, or that is given a
database on which its target cannot be measured, never passes.

2. Checks
=========

The checks are listed in the following table.

=============  ==========================================  =====================  ===============
Check          Measures                                    Limit                  Make target
=============  ==========================================  =====================  ===============
Vt share       SLVT cells among the standard cells, with   35%                    ``vt-share``
               the LVT and RVT shares
Clock tree     insertion delay of ``clk`` and              350 ps, 420 ps,        ``clock-tree``
               ``clk_axil``, skew within each clock and    80 ps
               over both, at SS
Stage slack    worst setup slack of each stage ``pNN``     not negative           ``stage-slack``
               at SS, with its endpoint
Scan shift     length, inversion and transfer of each of   as listed in           ``scan-shift``
               the 8 chains in the layout netlist          ``scan_chains.txt``
Reset X        unknown values on the control outputs       none                   ``reset-x``
               after both resets, in four states
Edge reset     block ends of ``u_edge_motion`` after four  none before the first  ``edge-reset``
               core resets, on the RTL                     beat of a block
Test enable    drivers of the ``SE`` pin of every clock    every gate reached,    ``test-enable``
               gate, back to the ``scan_en`` port          even inverter count
Patch proof    next state of every register of the         all proved equal       ``eco-check``
               changed units and behind a patch cell,
               and every output, patched netlist against
               the netlist of the new RTL
Abstract       size, pins and obstructions of the LEF      equal                  ``views-lef``
               against release 1.2's, both written by
               the current script
Offset rule    the word ``{product_last, offsets}`` into   all proved equal       ``offset-rule``
               the offset FIFO and the next state of
               every register behind it, RTL against
               release 1.3
=============  ==========================================  =====================  ===============

``make worst-paths`` is a report, not a check: it writes short excerpts of
the five worst setup paths at SS in ``func``, the five worst hold paths at
FF in ``func`` and ``shift``, and the worst path of each port group at each
corner, to ``build/checks/worst_paths``. It fails only when a section
cannot be written.

``make power-breakdown`` is a report on a whole sign-off run, which is read
from ``POWER_RUN_DIR`` (by default ``build/signoff/genipap_aqm``). It divides
the run's standard-cell power at SS into registers, clock buffers and gates,
hold buffers, repair buffers and combinational cells, and by unit, with the
SRAMs on a line of their own and fill and taps left out. Repair and hold
buffers are counted to the unit that they drive in the routed netlist. The
same layout, parasitics and activity are read again with the TT Liberty for
the leakage at TT. The table is written to
``build/checks/power/power_breakdown.rst`` and titled with the run number
given as ``POWER_RUN``. The report fails when an input is missing or cannot
be parsed, or when a class sum or a total differs by more than 0.5% from
the run's ``report.json``.

``make clock-gating-table CLOCK_GATING_RUN=NNN`` is a report on the
synthesized netlist and the activity of a whole sign-off run. It sorts the
flip-flops into register groups by name, finds each group's clock gate
(the RTL's, synthesis's, the divider's, or none) through the netlist, and
gives each gate's enable, width and open share of the workload's cycles,
or, for a free-running group, its reason from
``scripts/clock_gating_groups.yaml``. It fails on a flip-flop or gate
without an activity value, on a free-running group without a reason and on
an activity line that it cannot read; with the activity of ``u_block/p16_valid``
removed it failed (``no activity for u_block.p16_valid$_DFF_P_.QN``).
``make update-clock-gating-table`` copies the table to
``doc/clock_gating.rst``, which the specification includes.

``make checks`` runs every check that applies to the latest layout
database and ends with a line ``checks: N passed, N failed``. The clock
tree is measured from the ``cts`` stage on, and stage slack on the routed
stages (``detail_route``, ``eco``, ``recover`` and ``final``).

``make tops-check`` requires ``rtl/genipap_aqm_sq.sv`` to equal
``rtl/genipap_aqm.sv`` line by line once the banner, the module name, the
map instance's module and the comment above it are set aside and the map
connections that ``aqm_map_wide`` lacks (``block_admit``) are dropped, and
CI runs it first. With ``TOPS_CHECK_BAD=1`` it checks a copy with
``s_axis_pix_tdata`` narrowed to 79 bits and fails on that line.

3. Inputs
=========

The layout checks read the latest database of the flow, or the one named
by ``CHECK_DB``. Parasitics are read from the SPEF of the same name beside
the database when it exists, or from ``CHECK_SPEF``. A routed database
without a SPEF is extracted with the platform's rules, and the extracted
wires are written to a SPEF and read back, since the timer does not see
them otherwise. Any other database is estimated from placement. The verdicts of the two timing checks name the
database and the source of its parasitics.

Timing is read in the ``func`` mode of ``constraints/genipap_aqm.sdc`` at
the SS corner, with the SDC's derates. Clocks are propagated when the
database holds a clock tree and ideal otherwise. A database counts as
having a tree when no net drives more than 100 register clock pins.

Results and logs are written to ``build/checks``. Nothing derived from the
kit is kept outside ``build``.

4. Definitions
==============

4.1 Vt share
------------

Every instance except the SRAM macros is counted, tie cells included. Fill,
tap, decap and end cap cells are left out, by their LEF class and by their
names (``FILLER*``, ``TAPCELL*``, ``DECAP*``). A counted cell whose name
does not end in ``_L``, ``_R`` or ``_SL`` fails the check.

4.2 Clock tree
--------------

The sinks of a clock are the register clock pins that it reaches, flip-flops
and the ``clk`` pins of the six SRAM macros alike. Clock gates are part of
the tree and are not sinks. The arrival at a sink is its rising arrival in
the late analysis, less the arrival at the ``clk`` port. That arrival is
the ideal edge, so the delay of the driving cell that the sign-off
limits set on every port (``BUFx2_ASAP7_75t_R``, 16.2 ps on run 028's
database) is counted in the insertion. Delay inside a macro behind its pin
is not counted. ``clk_axil`` rises with ``clk``, so its arrivals count
from the same port edge through the divider's gate.

==========  ===============================================================
Figure      Definition
==========  ===============================================================
Insertion   largest arrival over the sinks of the clock
Skew        largest minus smallest arrival, over the sinks of each clock
            and over the sinks of both clocks together
==========  ===============================================================

Both figures use the late derate on every sink, so the skew is the spread
of the tree and holds no OCV margin. The spread with OCV (the latest late
arrival less the earliest early one, as ``report_clock_latency`` gives it)
is printed beside the skew but not judged. A sink that is reached by no
clock, or by another clock than ``clk`` and ``clk_axil``, fails the check.

4.3 Stage slack
---------------

Endpoints are the ``D`` pins of registers whose names start with ``pNN_``
(for example ``u_intra/p07_row``). They are grouped by ``NN``, and the
worst setup slack of each group is reported with its endpoint. The scan
pins ``SI`` and ``SE`` belong to no stage and are left out, as are ``D``
pins that no path reaches (a register fed by a tie cell). The check writes
the table as ``build/checks/stage_slack.rst`` for the documents to include.
On a database that is not routed the table is still written, but the
verdict is ``NOT JUDGED`` and the exit status is 2.

4.4 Scan shift
--------------

The netlist of the database is written without its physical cells and
simulated in four states with cell models made from the kit's SS Liberty by
Yosys. Liberty gives the clock gates no function, so each ICG is modelled
as a latch on the low clock phase whose enable is ``ENA`` or ``SE``. The
SRAMs use the models in ``tb/models``.

The testbench holds the ``shift`` mode: ``scan_en`` high, both resets
inactive and ``clk`` at 100 MHz. Each ``scan_in[i]`` receives an
alternating run 32 bits longer than the longest chain, then zeros with a
single one, placed 8 bits later on each chain so that crossed chains show
as a wrong length. ``scan_out[i]`` is sampled before every rising edge.
The delay and polarity that carry the whole pattern to the output are the
measured length and inversion of the chain, and both must equal the
entries in ``build/pnr/scan_chains.txt`` (``SCAN_CHAINS`` names another
file). A line of that file that cannot be read, or a position out of
order, also fails the check.

The flip-flops that are on no chain are counted by class (reset
synchronizers, register copies, others) and listed in
``build/checks/scan/unchained_flops.txt``. A register copy
(``<original>_clone<N>``) shares every input of its original, so it must
hold its original's value. The testbench compares each copy with its
original at every sample from the first shift cycle on, and once more after
the shift, and passes only when every copy listed from the database was
compared. ``SCAN_BAD_COPY=1`` moves one copy's scan input to another net in
the simulated netlist, and the check must fail.

4.5 Reset X
-----------

``tests/reset_x/genipap_aqm_reset_x_tb.sv`` holds both resets for 12
cycles, releases them and samples the control outputs for 64 cycles from
the 16th cycle after the release. The outputs are ``s_axis_pix_tready``,
``m_axis_rec_tvalid``, ``m_axis_qp_tvalid``, the five AXI4-Lite readies
and valids, ``irq``, ``s_axil_aclk`` and ``scan_out``. Any unknown bit
fails the check. The RTL and the models in ``tb/models`` are simulated in
four states. ``RESET_X_ARGS=+skip_reset`` runs the bad case, in which the
resets are never asserted and the check must fail.

4.6 Edge reset
--------------

``tests/edge_motion/genipap_aqm_edge_reset_tb.sv`` asserts four core
resets (at power-on, in mid-block, while a block end is in ``p06_last`` and
with the input idle) and streams at least one block after each. Through
hierarchical references it requires ``p06_last`` and ``p07_last`` of
``u_edge_motion`` to stay low from the first edge in reset until beat 0 of
the next block enters ``p01``. A wrong reset value there latches stale sums
that the next block overwrites before they are read, so no port shows it,
and the sign-off's mutation check, which simulates a flattened netlist,
cannot run this testbench. ``EDGE_RESET_RTL`` names another copy of the
RTL, and one with the reset value of ``p06_last`` set to 1 must fail.

4.7 Test enable
---------------

Every clock gate (a cell whose master starts with ``ICG``) must pass the
clock while ``scan_en`` is asserted, so that the flops behind it shift. The
``SE`` pin of each gate is traced back net by net to the ``scan_en`` input
port. Each net on the way must have exactly one driver, and each driver
before the port must be a buffer or inverter of the kit (``BUF*``, ``HB*``,
``INV*``, ``CKINV*``) whose input is connected. The number of inverters
must be even. A gate fails when its ``SE`` is unconnected, on a supply net,
undriven, tied by a tie cell, driven by other logic or another port, or
inverted. The gates of the RTL, those inferred by synthesis, the six gates
in front of the SRAMs and the divider's gate are all traced, and spare
gates (named ``spare_*``) are counted apart. The check also fails when the
database is missing or holds no ``scan_en`` port or no clock gate.

``TEST_ENABLE_BAD=1`` moves the ``SE`` of the first gate by name to the
output of a new ``TIELOx1_ASAP7_75t_R`` in the check's own session, and the
check must fail. A gate name in place of ``1`` ties that gate instead. The
database is never written. The check also fails on the database of the
``pdn`` stage, in which synthesis still ties the test enable of 22 inferred
gates low.

4.8 Patch proof
---------------

Release 1.4 is built in all layers, so this check proves the patch trial
of section 8.5 of the specification. It is not one of ``make checks``.
A functional patch on the spare cells is proved before it is routed. The
patched netlist, written from the base's database with the patch's
connections made, is compared with the trial's netlist of the new
RTL. Registers are paired by name, and each spare flip-flop that holds a
new register takes that register's name from the patch's list. For every
register of the units whose RTL changed (``eco_units`` in the settings), for
every register whose data input lies behind an output of a spare logic
cell, and for every output port but ``scan_out``, the next state (the data
input under the register's clock gate enables, or the held value) is
encoded with its cone in one SAT instance for both netlists, with
``scan_en`` held low, and the two must be proved equal. A point that is
not proved within the solver's budget fails. The registers outside the
changed units whose cones hold no patch cell are left to sign-off.

``ECO_CHECK_BAD=1`` swaps the inputs ``A1`` and ``B1`` (or ``B``) of the first
patch cell that has them, which lie in different terms of the cell's
function, and the check must fail.

4.9 Abstract
------------

The abstract of the release (``build/views/genipap_aqm.lef``) covers M1 to
M7 with one obstruction of the whole outline each. It is compared with the
abstract of release 1.2 (``build/release_1.2/abstract/genipap_aqm.lef``),
which the same abstract session of ``flow/views.tcl`` writes from release
1.2's routed database, so that both carry the same cover and a metal-only
change leaves them equal. The session leaves out the obstructions of the
implant layers, which follow the cells, so a new placement inside the same
boundary leaves them equal too. The macro's class and size, every pin with its
direction, use, layers and shapes, and the obstruction rectangles of every
layer must be equal. Lines starting with ``#`` (the writer's stamp) are
left out. The check fails when either file cannot be read or has no size,
no pins or no obstructions.

``LEF_COMPARE_BAD=pin`` shifts the first signal pin shape by 0.048 um along
its edge, and ``LEF_COMPARE_BAD=obstruction`` drops the obstruction on M4,
each in a copy of the release's abstract (``build/checks/views/``), and the
check must fail on that copy.

4.10 Offset rule
----------------

Release 1.3 (commit ``df9c078``) clipped the QP offset at ``CLIP`` inside
``offset_of``. The RTL keeps release 1.2's function, clipped at 12, and
selects after it in ``aqm_offset_clip``, one instance per lane. The unit
``aqm_normalize`` of release 1.3 is read from git at run time.

The two units are compared up to the word ``{product_last, offsets}`` that
enters the offset FIFO, because the FIFO and the port side of the RTL were
rebuilt for a clock of 833 ps. The check writes a copy of each unit's
``aqm_normalize.sv`` in its work folder in which the port side, from the
title of the offset FIFO to the end of the module, is replaced by an
output of that word. The ports of the cut unit that differ from those of
``aqm_normalize`` are given in the following table.

=====================  =========  ==============================================
Port                   Direction  In the cut unit
=====================  =========  ==============================================
``offset_word[32:0]``  output     ``{product_last, offsets}``
``beat_seen``          input      a sent beat as the frame control sees it,
                                  ``beat_sent`` in release 1.3 and
                                  ``beat_sent_last`` in the RTL
``last_seen``          input      a sent last beat, ``last_sent`` and
                                  ``last_sent_last``
``m_axis_*``           both       removed with the port side
other outputs          output     internal nets, left unread
=====================  =========  ==============================================

The cut of the RTL is synthesized with ``aqm_offset_clip`` and every
register kept under its own name. Registers are paired by name, and the
word and the next state of every register behind it must be proved equal
for any value of the registers and inputs, which covers every product and
every ``CLIP``. Registers that no longer reach the word, such as the read
credits, are removed from both sides. The sent beats are free inputs, so
the proof holds for any order of sends at the port.

The port list and the port side that the cut replaces must each equal one
of the forms that the cut was written for, compared by their SHA-256
checksums. These are the port list of releases 1.3 and 1.4 and of the RTL,
and the port side with a head register (releases 1.3 and 1.4) or with two
output entries (the RTL). Any other text fails the check, so that a
changed port side is read before the cut accepts it. The check also fails
on a difference, on a point left undecided within 600 s or skipped, when
the compared outputs are not the word's 33 bits, and when the commit is
missing, as in a shallow clone.

``OFFSET_RULE_BAD=1`` proves a copy of ``aqm_offset_clip.sv`` in the build
folder whose base limit is 13 in place of 12, and the check must fail. It
fails at 12 points, bits 0 to 2 of each lane's offset, because a magnitude
of 13 with ``CLIP`` of 13 or more is then given as 12.

5. Limits of the checks
=======================

What each check leaves to other checks or to sign-off is given in the
following table.

=============  ==============================================================
Check          Not covered
=============  ==============================================================
Vt share       area or leakage by threshold, and the macros
Clock tree     the FF corner, falling edges, OCV between branches, slew at
               the sinks, ``s_axil_aclk`` at its port and the delay inside
               the SRAMs
Stage slack    hold, registers not named ``pNN_`` (control, FIFOs, register
               file), the SRAM pins and the ports, which sign-off times
Scan shift     capture, timing of the shift paths, the reset synchronizers and
               the order of flops within a chain
Reset X        X from the SRAM contents on data outputs, the netlist, and a
               reset shorter than 12 cycles
Edge reset     the netlist, and any register of the unit other than the two
               block end flags
Test enable    clock gates built from cells other than ``ICG*``, the ``ENA``
               pins and the timing of ``scan_en``
Patch proof    the registers outside the changed units whose cones hold no
               patch cell, shift mode, timing, and the base netlist's own
               equality with the RTL
Abstract       the timing views and the netlist, which are rebuilt, and
               the wires under the cover
Offset rule    the offset FIFO, the output entries, the port, the read
               credits and requests, ``frame_done`` and the valid pipeline,
               which the testbench covers, the other units, and the netlist
               of the flow, which the equivalence target proves against the
               RTL
=============  ==============================================================

6. Running
==========

All targets are run from the project's root. The run times on the
database after the clock tree, of about 41,000 cells, are given in the
following table.

======================  =============================================  ============
Target                  Output                                         Time
======================  =============================================  ============
``vt-share``            ``build/checks/vt_share.log``                  under 1 s
``clock-tree``          ``build/checks/clock_tree.log``                3 s
``stage-slack``         ``build/checks/stage_slack.log`` and ``.rst``  3 s
``scan-shift``          ``build/checks/scan/``                         10 s, 4 s
                                                                       with models
``reset-x``             ``build/checks/reset_x/``                      under 1 s
``edge-reset``          ``build/checks/edge_reset/``                   under 1 s
``test-enable``         ``build/checks/test_enable.log``               under 1 s
``eco-check``           standard output                                30 s
``views-lef``           standard output                                2 s
``offset-rule``         ``build/checks/offset_rule/``                  15 s
``worst-paths``         ``build/checks/worst_paths/``                  15 s
``power-breakdown``     ``build/checks/power/``                        16 s, run 009
``clock-gating-table``  ``build/checks/clock_gating.rst``              3 s
======================  =============================================  ============

Extraction of a routed database without a SPEF adds to the time of the two
timing checks. ``CHECK_DB``, ``CHECK_SPEF`` and ``SCAN_CHAINS`` override the
inputs, as in the examples below.

.. code-block:: sh

   make checks
   make clock-tree CHECK_DB=build/pnr/cts.odb
   make scan-shift SCAN_CHAINS=build/pnr/scan_chains.txt
   make reset-x RESET_X_ARGS=+skip_reset
   make scan-shift SCAN_BAD_COPY=1
   make test-enable TEST_ENABLE_BAD=1
   make offset-rule OFFSET_RULE_BAD=1

7. Hand-off views and records
=============================

The views of ``make views`` are read back once by the tool that the
parent uses for each, and the timing models are compared with the routed
database, as listed in the following table.

=================  ==========================================================  =================
Target             Reads and compares                                          Fails on
=================  ==========================================================  =================
``views-check``    the abstract with the technology LEF in OpenROAD, both      a view that is
                   timing models in OpenSTA, the gate netlist linked against   not read, a pin
                   the cell and SRAM libraries, each mode's SDC on it          or arc missing,
                                                                               an unlinked cell,
                                                                               a cover layer
                                                                               without its
                                                                               obstruction, a
                                                                               signal pin inside
                                                                               the outline
``views-access``   the first signal pin on each edge of the abstract,          a pin not
                   routed from a parent port by OpenROAD's router around the   reached, a
                   macro                                                       router violation
``views-arcs``     each model's setup, hold and clock-to-output arcs against   a difference over
                   the database's port paths at the same corner, with the      5 ps that is not
                   corner's SPEF                                               shown
=================  ==========================================================  =================

Two differences are shown rather than passed over. The models hold no
derates, so the database is also timed without them. The reset inputs are
bounded in the block by a maximum delay that ignores clock latency, while
the model times them against ``clk``, so the synchronizer's clock latency
is added back. The register-interface outputs (``s_axil_awready``,
``wready``, ``arready``, ``bvalid``, ``rvalid`` and ``irq``) are launched
both by ``clk`` registers and by ``clk_axil`` registers, and the model
writer keeps only the ``clk`` launch. For these outputs the model must
equal the database's ``clk`` launch within 5 ps, and the check prints the
optimism that the parent must allow for. ``VIEW_CHECK_DIR`` names another
folder of views, such as a damaged copy, which must fail.

8. Release 1.0 boundary
=======================

Release 1.1 must take the place of release 1.0 (commit 607694b) in the
parent without change there, so the sign-off's ``frozen`` check compares
the ports, the pin shapes, the order of the pins along each edge and the
die and core outline of the layout's ``final.def`` with those of release
1.0. Its start is release 1.0's own final DEF, rebuilt from the commit by
``make release-1.0``. The target extracts the commit's tree with ``git
archive`` into ``build/release_1.0/source`` and runs that tree's Makefile
to ``build/release_1.0/pnr/final.def``, without the variables of the
calling command line. The full commit id is kept in
``build/release_1.0/commit.txt``, and the layout is rebuilt only when the
id changes or the DEF is missing. The target fails when git or the commit
is missing, as in a shallow clone. It takes about 6 minutes, and
``make signoff`` runs it first.

The check reads the two DEF files only. With ``-D layout=DIR`` a folder
that holds a ``final.def`` is checked, and ``-D reference=DIR`` names
another folder for the start. A layout whose DEF is identical to the start
is refused as an error rather than passed.

.. code-block:: sh

   make release-1.0
   signoff run signoff/genipap_aqm.toml --only frozen --out build/signoff/frozen

The floorplan keeps the release 1.0 core of 2520 sites by 808 rows and
places every signal pin from ``flow/release_pins.tcl``. That table is
written by ``make release-pins`` (``scripts/release_pins.py``) from the
pins section of the release 1.0 DEF, with each pin's layer, centre and
size. The script fails on a DEF without a pins section and on a pin that
is not one shape placed north. The frozen check on a floorplan of release
1.1 with this table passed (4 of 4 items), and it failed on the derived
outline that the floorplan gave before the table (310 pins moved, die
140.076 um wide).

9. Equivalence with release 1.0
===============================

``make equiv-final`` proves the routed netlist equal to the RTL of the
checkout. ``make equiv-release`` proves that RTL equal to release 1.0's,
so that together they prove the routed netlist equal to the release 1.0
RTL with ``scan_en`` low. Release 1.1 put a clock gate into each SRAM
wrapper, and a proof at the top cannot see that a gated SRAM clock leaves
the SRAM as it was, because the SRAM is a black box there. The target
therefore proves two things, each in a job of its own.

=========================  ==================================================
Job                        Golden and candidate
=========================  ==================================================
Top level                  The release 1.0 RTL against the checkout's RTL with
                           release 1.0's SRAM wrappers in place of its own,
                           each given an unread ``scan_en`` port, with the
                           SRAMs as black boxes
Each SRAM wrapper          Release 1.0's wrapper, given the same unread
                           ``scan_en`` port, against the checkout's wrapper,
                           with ``scan_en`` held at 0 by the job and the
                           SRAM's simulation model inside both
=========================  ==================================================

The first job shows that nothing else differs, and the second that each
new wrapper behaves as the old one in every cycle. The sources of release
1.0 are taken from commit 607694b by ``git archive``. The target fails
when any job ends without a proof. The wrapper jobs build the SRAM arrays
from flip-flops (16,384 and 79,872 bits) and take most of the run time.
Both sides of a wrapper job have the same module name and ports, so that
the array's registers have the same names on both sides; with the
candidate's registers under another instance name the 2048x39 job found
no pairing within its hour.

On the RTL of the release 1.1 commit the target passed in 315 seconds:

.. code-block:: text

   equivalence: release genipap_aqm against genipap_aqm: equivalent, 615 of 615 compare points proved, 26 s
   equivalence: release aqm_sram_2048x39 against aqm_sram_2048x39: equivalent, 39 of 39 compare points proved, 204 s
   equivalence: release aqm_sram_256x64 against aqm_sram_256x64: equivalent, 64 of 64 compare points proved, 54 s
   equivalence: pass, the RTL equals that of commit 607694b with scan_en low, 315 s

The jobs compare with the registers free, so a wrapper job's compare
points are its outputs, which the proof covers in every cycle from any
start state of the checkout's design. The target was seen to fail twice.
With the register file's reset shift register filling with ones instead
of zeros, the top job found ``s_axil_awready`` different (exit 1). With
the 256x64 wrapper's gate opened by the write enable instead of the chip
enable, the wrapper job found the read data different (exit 1).

10. Square derivative
=====================

The square derivative ``genipap_aqm_sq`` is checked by the same targets
with ``LEVEL=genipap_aqm_sq`` and against the same limits, since it keeps
release 2.0's targets. Its inputs and results lie under
``build/genipap_aqm_sq``. It also holds six SRAM macros, four
``fakeram_256x64`` and two ``fakeram7_256x256``, and the map banks keep
the instance names ``u_map/u_bank_0/u_macro`` and ``u_bank_1/u_macro``,
so the checks that count or name the macros take no setting of the level.

The scan shift, reset X and edge reset testbenches serve both levels. Each
instantiates the level's top through the define ``AQM_DUT``, as the main
testbench does, and the targets pass ``+define+AQM_DUT=`` with the level's
design name. Without the define a testbench takes ``genipap_aqm``.

The derivative's records are built in ``build/genipap_aqm_sq/records``,
and their committed copies belong in ``doc/records/genipap_aqm_sq``,
which ``make update-records LEVEL=genipap_aqm_sq`` fills. ``RECORD_RUN``
is 028 for ``genipap_aqm`` and 034 for the derivative. With it empty, a
record names the database that it was built from in place of the run.

``FINAL_DB`` names the routed database that ``equiv-final`` and
``records`` read, by default the level's ``final.odb``. A trial that
stopped before its last stage is checked through its ``eco.odb`` in this
way, and its functional netlists are then written beside that database as
``eco_functional.v`` and ``eco_single.v``.

.. code-block:: sh

   make checks LEVEL=genipap_aqm_sq
   make records LEVEL=genipap_aqm_sq
   make equiv-final LEVEL=genipap_aqm_sq FINAL_DB=build/genipap_aqm_sq/pnr/eco.odb

Every check gave a verdict on the routed trial of the derivative
(``eco.odb``, whose threshold recovery stopped short of a final
database), and each was seen to fail on the bad input given in the
following table.

============  ============================================  ==============================================
Check         Bad input                                     Result
============  ============================================  ==============================================
Vt share      every RVT cell swapped to SLVT                FAIL, SLVT 82.2% of 48,690 cells
Test enable   ``TEST_ENABLE_BAD=1``                         FAIL, 91 of 92 gates reach ``scan_en``
Clock tree    every buffer of the ``clk`` tree swapped      FAIL, ``clk`` 696.2 ps, skew 190.4 ps
              to ``BUFx2_ASAP7_75t_R``
Stage slack   every LVT and SLVT cell swapped to RVT        FAIL, negative in 15 stages, worst -453.9 ps
Worst paths   ``CHECK_SPEF`` of ``genipap_aqm``             FAIL, 53,606 loaded nets lack parasitics
Scan shift    chain 3 listed one flop short                 FAIL, 1 of 8 chains differs from the list
Reset X       ``RESET_X_ARGS=+skip_reset``                  FAIL, 64 cycles with an unknown output
Edge reset    ``p06_last`` reset to 1 (``EDGE_RESET_RTL``)  FAIL, block end during core reset 1
Offset rule   ``OFFSET_RULE_BAD=1``                         FAIL, 12 points differ
Floorplan     ``flow/settings.tcl`` without the             FAIL, 4 items (core, aspect ratio, map
              derivative's own settings                     gap, pixel pins)
Equivalence   one ``AND2`` of ``u_map`` changed to          FAIL, exit 2 on the copy job, the
              ``OR2`` in ``FINAL_NETLIST``                  changed cell named as the suspect
Spare record  ``SPARE_RECORD_BAD=name`` and ``tie``         FAIL, name not parsed, cluster without tie-low
============  ============================================  ==============================================

The trial's clone stage kept no register copy, so ``SCAN_BAD_COPY=1``
fails there before the simulation, with no copy to reconnect, and the
copy comparison of the scan shift testbench is left to a layout that
keeps copies.
