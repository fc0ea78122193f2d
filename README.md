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

The pictures show the routed layouts of `genipap_aqm` (release 2.0) and
of the square derivative `genipap_aqm_sq` (run 034), at the same scale.

Release 3.1 adds the commit interrupt, STATUS bit 3 COMMIT_DONE with
IRQ_ENABLE bit 3 and the ID 0x4151_4D03, to release 3.0 after its
tape-out, as a patch in the metal layers on release 3.0's own spare cells
at both levels (`genipap_aqm_eco` and `genipap_aqm_sq_eco`, specification
section 13), built by `make signoff LEVEL=genipap_aqm_eco` and
`LEVEL=genipap_aqm_sq_eco`. At `genipap_aqm` it is signed off: SIGNOFF
PASS with `--record` in run 039 and again in run 044 on the final
reference netlist, setup +20.4 ps at SS, hold +7.0 ps at FF, with the frozen base layers, pins, pin order, outline and supply
straps of the taped-out release 3.0 unchanged. At the derivative it is
**not signed off**: its sixth attempt meets every target (setup +25.0 ps
at SS, hold +6.7 ps at FF, 31.42 mW, run 042), but the sign-off's
equivalence leaves one register undecided, an unused spare flip-flop,
and the level stays open in [signoff/pending](signoff/pending) on that
point (SIGNOFF OPEN, run 043). The sign-off cannot decide it; the row is
a `tool:` row, and the layout's own equivalence (`make equiv-final
LEVEL=genipap_aqm_sq_eco`) stands in for it, which proves the routed
netlist equal to the reference in all 16,108 compare points. The clean clone release run of all four configurations was not
run on the final flow: run 041, a clean clone of an earlier commit,
signed off `genipap_aqm`, `genipap_aqm_sq` and `genipap_aqm_eco` at the
release bars and was stopped before the derivative's patch. The records
are [runs/037-commit-done-patch.rst](runs/037-commit-done-patch.rst) and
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
the timing checks, which now read the routed wires. They rebuild release
2.0's layout unchanged, and its whole sign-off passed again as runs 032
and 035. Its stream ports take the late ready and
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
a review or a failing test. Its layout differs from `genipap_aqm`'s flow
in two steps only: the map banks' clock is balanced against the
registers that launch their inputs (run 033), and the routed ECO gives
registers under 22 ps of setup a clock buffer of their own where their
paths and hold allow (run 034). The following table gives what is
closed and open at each level.

| Level | Closed | Open | Figures from |
|---|---|---|---|
| `genipap_aqm` | Release 2.0 and 3.0, signed off: SIGNOFF PASS at the release bars in run 036 and in run 035, layout equal to release 2.0's, record equal to run 029, frozen boundary 4 of 4, own checks 9 of 9 | nothing | commit 7942343 (run 035), the layout of release 2.0 (89a3f98) |
| `genipap_aqm_eco` | Release 3.1 on `genipap_aqm`, signed off: SIGNOFF PASS with `--record`, 30 checks (run 039, and run 044 on the final reference netlist), and at the release bars from a clean clone of an earlier commit (run 041): setup +20.4 ps at SS, hold +7.0 ps at FF, 31.27 mW, 7,142.3 um2; frozen base layers, pins, pin order, outline and M8, M9, V7, V8 with 0 changes; 0 cells added, moved or removed, 65 nets routed again; equivalence against the reference netlist and `rtl` against the patched RTL; records in [doc/records/genipap_aqm_eco](doc/records/genipap_aqm_eco) ; own checks 9 of 9 on this layout rebuilt from the committed flow; views read back | nothing | runs 039 and 044 |
| `genipap_aqm_sq_eco` | Release 3.1 on the derivative, sixth attempt, not signed off: SIGNOFF OPEN with `--record`, 29 checks passed (run 043): setup +25.0 ps at SS, hold +6.7 ps at FF, 31.42 mW, 7,285.7 um2, goals 9 of 9; frozen base layers, pins, pin order, outline and M8, M9, V7, V8 with 0 changes; 0 cells added, moved or removed, 39 spares used, 66 nets routed again; `rtl` against the patched RTL; `make equiv-final` proves the routed netlist equal to the reference (16,108 of 16,108 points); records in [doc/records/genipap_aqm_sq_eco](doc/records/genipap_aqm_sq_eco); own checks 9 of 9; views read back | one register of the sign-off's equivalence undecided (an unused spare flip-flop), a `tool:` row in [signoff/pending](signoff/pending) | run 043 |
| `genipap_aqm_sq` | Release 3.0, signed off: SIGNOFF PASS at the release bars, 31 checks (run 036); with `--record`, 30 checks (run 034): setup +24.6 ps at SS, hold +6.7 ps at FF, 31.42 mW (SRAMs an estimate), 7,285.7 um2, 29,635.9 um2 die; own checks 9 of 9, floorplan check and final equivalence; hand-off records in [doc/records/genipap_aqm_sq](doc/records/genipap_aqm_sq) | nothing (views read back after run 034 and not committed, as for `genipap_aqm`) | commit 1b31900 (run 034), cfe0b84 (run 036) |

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
each level, with the check that gave each figure. The figures of
`genipap_aqm` are those of run 029 (equal in runs 028, 032 and 035), and
its insertion, skew and stage slack those of the mended checks, which
read the routed wires, on the same layout in run 032. The derivative's
figures are those of run 034 and of the own checks on its layout. Runs
are recorded in [runs/](runs/README.rst). Figures through the SRAMs rest
on their typical-only views and are estimates.

| Target | Limit | `genipap_aqm` | `genipap_aqm_sq` | Check |
|---|---|---|---|---|
| Core clock | 833 ps (1.2 GHz) at SS 0.63 V 100 C, 5% OCV | setup slack +20.3 ps at SS, TNS 0 | setup slack +24.6 ps at SS, TNS 0 | sign-off `slack` |
| Setup slack, release 2.0 | at least 15 ps | +20.3 ps | +24.6 ps | sign-off `goals` |
| Hold at SS and FF | no negative slack | +26.4 ps at SS, +7.0 ps at FF | +25.7 ps at SS, +6.7 ps at FF | sign-off `slack` |
| Shift mode | 100 MHz | setup +8,524 ps, hold +7.0 ps | setup +8,455 ps, hold +6.7 ps | sign-off `slack` |
| Power, release 2.0 | at most 33.0 mW on the workload at 1.2 GHz | 31.27 mW (SRAMs 15.00 mW, an estimate) | 31.42 mW (SRAMs 14.99 mW, an estimate) | sign-off `goals` |
| Cell area | at most 7,385 um2 (`genipap_aqm`), 7,600 um2 (derivative) | 7,142.3 um2, spares included | 7,285.7 um2, spares included | sign-off `goals` |
| Record latency | at most 17 cycles | 17 cycles | 17 cycles | bench `workload` |
| Throughput, release 2.0 | at least 4.78 Gpixel/s | 4.80 Gpixel/s | 4.80 Gpixel/s | sign-off `goals` |
| Cells | about 50,000 placed, corrected to the measured count | 46,309 placed (40,582 synthesized) | 47,457 placed (41,742 synthesized) | sign-off `placement` |
| Outline | 140.400 x 222.480 um (`genipap_aqm`), square (derivative), fixed at RTL freeze | 31,236 um2 | 171.504 x 172.800 um, 29,635.9 um2 | sign-off `goals` |
| Utilization at start | 54% at RTL freeze, cells up to 10% more in release 2.0 | 54.84% at the floorplan | 53.96% at the floorplan | `make floorplan-check` |
| Aspect ratio | about 1.6 (`genipap_aqm`), 1.0 (derivative) | 1.603 (core 136.08 x 218.16 um) | 1.008 (core 167.184 x 168.480 um) | flow |
| SLVT share | at most 35% of cells | 9.3% | 9.0% | `make vt-share` |
| Insertion delay | 350 ps on clk, 420 ps on clk_axil | 248.4 ps, 227.3 ps | 276.8 ps, 241.5 ps | `make clock-tree` |
| Clock skew | at most 80 ps within and between clocks | 27.6 ps | 54.9 ps | `make clock-tree` |
| Clock gating | throughout, each gate's test enable on scan_en | 75 gates (27 spare), all on scan_en | 92 gates (28 spare), all on scan_en | `make test-enable` |
| Stage slack at SS | no stage negative | worst +19.5 ps at p03 | worst +20.0 ps at p08 | `make stage-slack` |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, no wire on M8 or M9 | signals on M2 to M7, no wire on M8 or M9 | sign-off `routing` |
| Static IR drop | at most 2% per rail | 0.51% (estimate) | 0.44% (estimate) | sign-off `ir` |
| Scan | full scan, 8 chains | 8 chains of 926 or 927 flip-flops, spares included, 2 register copies holding their originals' values | 8 chains of 946 or 947 flip-flops, spares included, no register copy | `make scan-shift` |
| Reset | no control output unknown after reset | none unknown | none unknown | `make reset-x` |
| DRC and LVS | none beyond a stock block's | 0 and 0 | 0 and 0 | sign-off `drc`, `lvs` |
| Equivalence | final netlist equal to the RTL | proved, copies included | proved, 1,050 points | `make equiv-final`, sign-off `equiv` |
| Offset rule | equal to release 1.3's for every product and CLIP | proved on the word entering the offset FIFO, 36 of 36 points, 568 registers paired | the same, 36 of 36 points | `make offset-rule` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks (run 029) and 31 checks (run 036); again 31 checks without them (runs 032 and 035) | SIGNOFF PASS at the release bars, 31 checks (run 036); 30 checks with `--record` (run 034) | runs 029, 032, 034, 035, 036 |
| Boundary from 1.1 on | ports, pins, pin order and outline of release 1.0 | kept, 4 of 4 items | not applicable, a new outline with release 1.0's pin order on each edge | sign-off `frozen`, `make floorplan-check` |
| Abstract | M1 to M7 covered, equal to release 1.2's written the same way | equal, 316 pins, 73 obstructions on 9 layers | read back by `make views-check`, pin access from the parent passed | `make views-lef`, `make views-access` |
| Spare cells, release 1.2 on | about 1.5% of placed cells, clusters within about 20 um of every unit | 660 (1.4%) in 25 clusters, each unit with clusters within 20 um, none used | 644 (1.4%) in 24 clusters, each unit with clusters within 20 um, none used | spare cell record |

The planned size of about 50,000 placed cells was an estimate. `LANES = 4`
is the largest value that the specification offers, no logic was added to
reach the estimate, and the block measures 46,309 placed cells, the
derivative 47,457.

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
30 minutes on ten cores. `make signoff` of both levels took 86 minutes
(run 036). `make signoff LEVEL=genipap_aqm_sq` signs off one level. The
patch trial takes release 1.2's layout and about 2 minutes more.

Release 3.1's metal patch is built at commit b075d05, whose Makefile has
the targets of the patched levels (`make signoff LEVEL=genipap_aqm_eco`
and `LEVEL=genipap_aqm_sq_eco`). Its scripts, patches and settings stay
in the tree (`eco/`, `flow/eco_*.py`, `flow/patch_*.tcl`,
`scripts/check_patch_wires.py`, `signoff/*_eco.toml`), outside the build
and CI, since release 3.2 carries the function in all layers.
