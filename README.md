# Genipap-AQM

Genipap-AQM is the spatio-temporal complexity and adaptive-quantization map
engine of a video transcoding chip, built as one hard macro in ASAP7 in two
speed grades, 1.2 GHz and 1.0 GHz. It scores every 32x32 block of a frame by
intra SATD (DC, plane, horizontal and vertical prediction from source
neighbours), gradient energy and temporal SAD, sends a 64-bit record per
block, and after each frame streams signed QP offsets normalized to the
frame mean. The chip holds four copies. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

<img src="doc/images/genipap_aqm_routed.png" alt="Routed layout of genipap_aqm" width="196"> <img src="doc/images/genipap_aqm_sq_routed.png" alt="Routed layout of the square derivative genipap_aqm_sq" width="240">

The pictures show the routed layouts of `genipap_aqm` and of the square
derivative `genipap_aqm_sq` in release 3.2 (run 046), at the same scale.

Release 3.2 builds both levels in all layers from RTL that carries
release 3.1's commit interrupt (STATUS bit 3 COMMIT_DONE, IRQ_ENABLE bit
3, ID 0x4151_4D03) and two mends of the shadow copy and commit logic
(specification, section 14). A frame whose first beat arrived with no
commit pending no longer takes a commit written while that beat waits,
and a COMMIT or STATUS write that the register port accepted just before
a register reset is no longer lost. Both faults are in releases 3.0 and
3.1. `make signoff` rebuilds and signs off both levels. `genipap_aqm`
passed its whole sign-off with `--record` in run 048 (SIGNOFF PASS, 31
checks): setup +22.2 ps at SS, hold +8.1 ps at FF, 31.34 mW, 7,099.4 um2,
with release 1.0's ports, pins, pin order and outline (`frozen`, 4 of 4)
and its own checks 9 of 9. `genipap_aqm_sq` passed its whole sign-off
with `--record` in run 049 (SIGNOFF PASS, 30 checks): setup +23.9 ps at
SS, hold +5.5 ps at FF, 31.39 mW, 7,310.5 um2 and its own checks 9 of 9.
Release 3.2 is commit 21694e9. A clean clone of it passed `make signoff
SIGNOFF_FLAGS="--release -j 10"` (run 050, 53 minutes): `SIGNOFF PASS` at
the release bars with 32 checks at `genipap_aqm` and 31 at the
derivative, every recorded figure within the record (21 of 21), the own
checks 9 of 9 at each level, and both final DEFs byte for byte equal to
those of runs 048 and 049. The record is
[runs/046-release-3.2.rst](runs/046-release-3.2.rst).

Release 3.1 added the commit interrupt to release 3.0 after its tape-out,
as a patch in the metal layers on release 3.0's own spare cells at both
levels (`genipap_aqm_eco` and `genipap_aqm_sq_eco`, specification section
13). At `genipap_aqm` it was signed off (SIGNOFF PASS with `--record` in
runs 039 and 044: setup +20.4 ps at SS, hold +7.0 ps at FF). At the
derivative it meets every target (setup +25.0 ps at SS, hold +6.7 ps at
FF, 31.42 mW, run 042) and stays open on one point of the sign-off's
equivalence, an unused spare flip-flop that the sign-off leaves
undecided, again on sign-off 1.6d in run 045. That point is a `tool:` row
in [signoff/pending](signoff/pending), and `make equiv-final
LEVEL=genipap_aqm_sq_eco` at commit b075d05 proves the routed netlist
equal to the reference in all 16,108 compare points in its place. The
patch is built at commit b075d05, and its records are
[runs/037-commit-done-patch.rst](runs/037-commit-done-patch.rst) and
[runs/038-commit-done-derivative.rst](runs/038-commit-done-derivative.rst).

Release 3.0 is commit cfe0b84 and holds two levels: `genipap_aqm`,
whose layout is release 2.0's unchanged, and the square derivative
`genipap_aqm_sq` below. A clean clone of it passed `make signoff
SIGNOFF_FLAGS="--release -j 10"`, which rebuilds and signs off both
levels (run 036, 86 minutes): `SIGNOFF PASS` at the release bars with 31
checks at each level, every recorded figure within the record, and the
own checks 9 of 9 at each. Its record is
[runs/036-release-3.0.rst](runs/036-release-3.0.rst).

Release 2.0 is commit 89a3f98, the 1.2 GHz grade: `clk` at 833 ps, 4.8
Gpixel/s, with the function of release 1.4 and the pins, pin order and
outline of release 1.0. The later commits add the square derivative
below, make the flow's scripts and own checks serve both levels and mend
the timing checks, which now read the routed wires. Up to release 3.1
they rebuilt release 2.0's layout unchanged, and its whole sign-off
passed again as runs 032 and 035. Release 3.2 builds it anew. Its stream ports take the late ready and
valid inputs into a few flip-flops only, the frame sum moves to a stage
after the record, and synthesis, repair and threshold recovery close every
stage at 833 ps without a multicycle path (specification, section 11).
A clean clone of commit 89a3f98 passed the whole sign-off at the release
bars (`SIGNOFF PASS`, 30 checks, run 029), with the release 2.0 goals, the
frozen boundary check against release 1.0, the hand-off records rebuilt
equal to the committed ones and 21 recorded figures equal to those of run
028, and the project's own checks passed 9 of 9. Its record is
[runs/023-speed-grade.rst](runs/023-speed-grade.rst). The starting
utilization is 54.84%, over the 54% that release 1.0's outline was sized
for, within the 10% of cell area that release 2.0's goals allow.

Release 1.4 is commit 6026a06, the 1.0 GHz grade. It has the
programmable offset clip of release 1.3 (STRENGTH.CLIP, bits 11:8, reset
12) and the ID revision 0x02, built in all layers by release 1.2's flow
with its spare field. A clean clone of it passed the whole sign-off at the
release bars (`SIGNOFF PASS`, 30 checks, run 022). Its record is
[runs/020-release-1.4.rst](runs/020-release-1.4.rst). It is built from its
own commit in a clone of this repository:

    git checkout 6026a06
    make signoff SIGNOFF_FLAGS="--release -j 10"

Release 1.3 is commit df9c078. It made the CLIP change in the metal layers
alone on the spare cells of release 1.2, and stands open: its patch misses
setup by 1.17 ns at SS (run 019, `SIGNOFF OPEN`). Its record is
[runs/017-functional-eco.rst](runs/017-functional-eco.rst).

Release 1.2 is commit 897c6f7. It adds 660 spare cells in 25 clusters in
the base layers, so that a functional change after tape-out can be made in
the metal layers alone (run 016, `SIGNOFF PASS`). Its record is
[runs/014-spare-cells.rst](runs/014-spare-cells.rst).

Release 1.1 is commit cf9fb3a. It recovered power with the function, pins
and outline of release 1.0: 27.0 mW on the workload against 44.5 mW (run
013, `SIGNOFF PASS`). Its record is
[runs/010-power-recovery.rst](runs/010-power-recovery.rst).

Release 1.0 is commit 607694b (run 009, `SIGNOFF PASS`). `make
release-1.0` builds its layout from that commit, for the frozen check. Its
record is [runs/009-release-1.0.rst](runs/009-release-1.0.rst).

## Square derivative

`genipap_aqm_sq` is a second level built from the same RTL units for a
chip with a square slot for each engine and no memory deeper than 256
words. It has release 2.0's function, ports, clocks, modes, port budgets
and targets, with the map in two `fakeram7_256x256` macros of sixteen
logs to a word, filled through a gather register, and a square outline
of 171.504 x 172.800 um (specification, section 12). Its pixel input
stops earlier while the offset stream is held (interface, section 7).

The derivative's RTL is frozen at the RTL of commit b958faf, and its
outline with it. A later change of its RTL needs a reason from a report,
a review or a failing test, and release 3.2's two mends each have a
failing test. Its layout differs from `genipap_aqm`'s flow in one step
only: the map banks' clock is balanced against the registers that launch
their inputs (run 033). At both levels the routed ECO gives registers
under 22 ps of setup a clock buffer of their own where their paths and
hold allow (run 034). The following table gives what is closed and open
at each level.

| Level | Closed | Open | Figures from |
|---|---|---|---|
| `genipap_aqm` | Release 3.2, signed off: SIGNOFF PASS with `--record`, 31 checks (run 048): setup +22.2 ps at SS, hold +8.1 ps at FF, 31.34 mW (SRAMs 15.00 mW, an estimate), 7,099.4 um2, 31,236 um2 die; frozen boundary 4 of 4 against release 1.0; own checks 9 of 9; hand-off records in [doc/records](doc/records); views read back | nothing | commit f038d85 (runs 046 and 048), release run 050 on 21694e9 |
| `genipap_aqm_sq` | Release 3.2, signed off: SIGNOFF PASS with `--record`, 30 checks (run 049): setup +23.9 ps at SS, hold +5.5 ps at FF, 31.39 mW (SRAMs 14.99 mW, an estimate), 7,310.5 um2, 29,635.9 um2 die; own checks 9 of 9; hand-off records in [doc/records/genipap_aqm_sq](doc/records/genipap_aqm_sq); views read back | hold at FF 0.5 ps under the flow's own 6 ps floor in the sign-off's reading (+6.1 ps in the flow's) | commit f038d85 (runs 046 and 049), release run 050 on 21694e9 |

The derivative's records are
[runs/030-square-derivative.rst](runs/030-square-derivative.rst) for its
first step, and for its layout and closure
[runs/034-derivative-targets.rst](runs/034-derivative-targets.rst),
with the map input hold, the ECO's hold floor, setup and power in
records of their own (runs/README.rst). Its layout is built and signed
off with the level's name:

    make signoff LEVEL=genipap_aqm_sq SIGNOFF_FLAGS="-j 10"

## Targets

The targets of the specification and of release 2.0 are given below for
each level, with the check that gave each figure. The figures are those
of release 3.2, from the whole sign-off of `genipap_aqm` in run 048 and
of the derivative in run 049, and from the own checks on the same
layouts. Runs are recorded in [runs/](runs/README.rst). Figures through
the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | `genipap_aqm` | `genipap_aqm_sq` | Check |
|---|---|---|---|---|
| Core clock | 833 ps (1.2 GHz) at SS 0.63 V 100 C, 5% OCV | setup slack +22.2 ps at SS, TNS 0 | setup slack +23.9 ps at SS, TNS 0 | sign-off `slack` |
| Setup slack, release 2.0 | at least 15 ps | +22.2 ps | +23.9 ps | sign-off `goals` |
| Hold at SS and FF | no negative slack | +24.5 ps at SS, +8.1 ps at FF | +32.1 ps at SS, +5.5 ps at FF | sign-off `slack` |
| Shift mode | 100 MHz | setup +8,463 ps, hold +8.1 ps | setup +8,516 ps, hold +5.5 ps | sign-off `slack` |
| Power, release 2.0 | at most 33.0 mW on the workload at 1.2 GHz | 31.34 mW (SRAMs 15.00 mW, an estimate) | 31.39 mW (SRAMs 14.99 mW, an estimate) | sign-off `goals` |
| Cell area | at most 7,385 um2 (`genipap_aqm`), 7,600 um2 (derivative) | 7,099.4 um2, spares included | 7,310.5 um2, spares included | sign-off `goals` |
| Record latency | at most 17 cycles | 17 cycles | 17 cycles | bench `workload` |
| Throughput, release 2.0 | at least 4.78 Gpixel/s | 4.80 Gpixel/s | 4.80 Gpixel/s | sign-off `goals` |
| Cells | about 50,000 placed, corrected to the measured count | 45,945 placed (40,629 synthesized) | 47,773 placed (41,044 synthesized) | sign-off `placement` |
| Outline | 140.400 x 222.480 um (`genipap_aqm`), square (derivative), fixed at RTL freeze | 31,236 um2 | 171.504 x 172.800 um, 29,635.9 um2 | sign-off `goals` |
| Utilization at start | 54% at RTL freeze, cells up to 10% more in release 2.0 | 54.87% at the floorplan | 53.81% at the floorplan | flow |
| Aspect ratio | about 1.6 (`genipap_aqm`), 1.0 (derivative) | 1.603 (core 136.08 x 218.16 um) | 1.008 (core 167.184 x 168.480 um) | flow |
| SLVT share | at most 35% of cells | 10.9% | 8.3% | `make vt-share` |
| Insertion delay | 350 ps on clk, 420 ps on clk_axil | 247.9 ps, 226.6 ps | 268.2 ps, 225.9 ps | `make clock-tree` |
| Clock skew | at most 80 ps within and between clocks | 34.0 ps | 55.9 ps | `make clock-tree` |
| Clock gating | throughout, each gate's test enable on scan_en | 75 gates (27 spare), all on scan_en | 90 gates (26 spare), all on scan_en | `make test-enable` |
| Stage slack at SS | no stage negative | worst +20.3 ps at p10 | worst +20.0 ps at p04 | `make stage-slack` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, no wire on M8 or M9 | signals on M2 to M7, no wire on M8 or M9 | sign-off `routing` |
| Static IR drop | at most 2% per rail | 0.49% (estimate) | 0.51% (estimate) | sign-off `ir` |
| Scan | full scan, 8 chains | 8 chains of 926 or 927 flip-flops, spares included, no register copy | 8 chains of 946 or 947 flip-flops, spares included, 1 register copy | `make scan-shift` |
| Reset | no control output unknown after reset | none unknown | none unknown | `make reset-x` |
| DRC and LVS | none beyond a stock block's | 0 and 0 | 0 and 0 | sign-off `drc`, `lvs` |
| Equivalence | final netlist equal to the RTL | proved | proved | `make equiv-final`, sign-off `equiv` |
| Offset rule | equal to release 1.3's for every product and CLIP | proved on the word entering the offset FIFO, 36 of 36 points, 568 registers paired | the same, 36 of 36 points | `make offset-rule` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, 31 checks (run 048) | SIGNOFF PASS with `--record`, 30 checks (run 049) | runs 048 and 049 |
| Boundary from 1.1 on | ports, pins, pin order and outline of release 1.0 | kept, 4 of 4 items | not applicable, a new outline with release 1.0's pin order on each edge | sign-off `frozen` |
| Abstract | M1 to M7 covered | read back by `make views-check`, pin access from the parent passed | read back by `make views-check`, pin access from the parent passed | `make views-check`, `make views-access` |
| Spare cells, release 1.2 on | about 1.5% of placed cells, clusters within about 20 um of every unit | 660 (1.4%) in 25 clusters, none used | 634 (1.3%) in 24 clusters, none used | spare cell record |

The planned size of about 50,000 placed cells was an estimate. `LANES = 4`
is the largest value that the specification offers, no logic was added to
reach the estimate, and the block measures 45,945 placed cells, the
derivative 47,773 (release 3.2).

The hand-off records, the stage slack table, the register clone record
and the spare cell record, are in [doc/records](doc/records) and, for the
derivative, [doc/records/genipap_aqm_sq](doc/records/genipap_aqm_sq),
generated from the routed database and compared with a rebuilt copy at
every whole sign-off.

## Use

The tools the project needs are the synthesis, layout, simulation and
equivalence tools named in [tools/](tools/README.rst), the open tools
OpenROAD, OpenSTA, Verilator and KLayout, Python 3 with NumPy, PyYAML and
python-sat (for the patch trial), and the sign-off command `signoff`,
which is the project's sign-off. The Python packages are pinned in
[requirements.txt](requirements.txt) and installed by `make python-packages`,
which the steps that import them run first and which calls pip again only
after the file changes.

The test command runs the model's self-test and all twelve testbench runs
on both levels, `genipap_aqm` and the square derivative:

    make -j 3 test

Every flow target below builds `genipap_aqm` in `build/`, or with
`LEVEL=genipap_aqm_sq` the derivative in `build/genipap_aqm_sq/`, for
example `make place LEVEL=genipap_aqm_sq`. For the derivative the
placement reports `make port-paths`, `make guide-usage` and `make
placed-unit-picture` give the worst port paths, the global route usage
around the map banks and the picture by unit.

The flow runs by stage, each stage rerun only when the content of its
inputs changes:

    make synth           # gate netlist
    make place           # floorplan, power grid, scan and spares, placement
    make gds views       # routed layout, GDS and hand-off views
    make records         # stage slack table, clone and spare cell records
    make views-check views-arcs views-access   # views read back, models against the database, pin access
    make checks          # the project's own checks on the latest layout, the offset rule included
    make release-1.0     # release 1.0 layout from commit 607694b, for the frozen check
    make offset-rule     # the offset word proved equal to release 1.3's
    make release-1.2     # release 1.2 layout from commit 897c6f7, the base of the patch trial
    make views-lef       # the abstract compared with release 1.2's, both covered on M1 to M7
    make patch-estimate  # the patch trial on release 1.2's spares, timed at SS before routing
    make eco-check       # the trial's patched netlist proved against the trial's netlist of the new RTL
    make signoff         # both levels in turn: layout, views, records, whole sign-off and checks (release 1.0 first)
    make power-breakdown POWER_RUN=NNN       # standard-cell power of a whole sign-off run by class and unit
    make clock-gating-table CLOCK_GATING_RUN=NNN   # register groups, gates and enables with their load shares
    make equiv-release   # the RTL proved equal to release 1.0's, SRAM wrappers one by one
    make tops-check      # the derivative's top equal to genipap_aqm's but for its map instance

`build/` is expected to be a link to a folder with room for the databases
(about 3 GB a level). From an empty build folder, a level's layout takes
about 10 minutes, release 1.0's as long again, and a whole sign-off about
30 minutes on ten cores. `make signoff` of both levels took 53 minutes
from a clean clone (run 050). `make signoff LEVEL=genipap_aqm_sq` signs off one level. The
patch trial takes release 1.2's layout and about 2 minutes more.

Release 3.1's metal patch is built at commit b075d05, whose Makefile has
the targets of the patched levels (`make signoff LEVEL=genipap_aqm_eco`
and `LEVEL=genipap_aqm_sq_eco`). Its scripts, patches and settings stay
in the tree (`eco/`, `flow/eco_*.py`, `flow/patch_*.tcl`,
`scripts/check_patch_wires.py`, `signoff/*_eco.toml`), outside the build
and CI, since release 3.2 carries the function in all layers.
