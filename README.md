# Genipap-AQM

Genipap-AQM is the spatio-temporal complexity and adaptive-quantization map
engine of a video transcoding chip, built as one hard macro in ASAP7 for
1.0 GHz. It scores every 32x32 block of a frame by intra SATD (DC, plane,
horizontal and vertical prediction from source neighbours), gradient energy
and temporal SAD, sends a 64-bit record per block, and after each frame
streams signed QP offsets normalized to the frame mean. The chip holds four
copies. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and
the notes for chip integration in [doc/integration.rst](doc/integration.rst).

<img src="doc/images/genipap_aqm_routed.png" alt="Routed layout" width="240">

Release 1.3 is commit df9c078. It adds a programmable clip of the QP
offsets (STRENGTH.CLIP, bits 11:8, reset 12) and the ID revision 0x02,
made in the metal layers alone on the spare cells of release 1.2. Its layout is release 1.2's,
built from that release's commit by `make release-1.2`, with a patch
stage that compares the routed netlist with the netlist of the new RTL
register by register, maps the changed logic onto the spare kinds, puts
each patch cell on a free spare and routes only the changed nets. No cell
is added, removed, moved or resized, and M8, M9 and their vias are
unchanged (sign-off `frozen` against release 1.2). The patch takes 290
spares and routes 476 nets ([doc/records/eco_patch.rst](doc/records/eco_patch.rst)).
It does not meet the clock: the offset path misses setup
by 1.17 ns at SS after three different assignments, and release 1.3
stands open with the miss and what limits it in
[signoff/pending](signoff/pending). A clean clone of it ran the whole
sign-off without the release bars (run 019): `SIGNOFF OPEN`, 27 checks
passed, and `equiv`, `slack`, `electrical` and `goals` open as that file
gives them, with the records rebuilt equal and the own checks 9 of 9. Its record is
[runs/017-functional-eco.rst](runs/017-functional-eco.rst), and the
spares that carry the patch are marked in
[doc/images/genipap_aqm_patch.png](doc/images/genipap_aqm_patch.png).

Release 1.2 is commit 897c6f7. It adds spare cells in the base layers,
so that a functional change after tape-out can be made in the metal layers
alone, and keeps the function, pins, pin order and outline of releases 1.0
and 1.1. It holds 660 spare cells in 25 clusters on a 27 um grid
(specification, section 8.4, and the spare cell record in
[doc/records](doc/records)). A clean clone of it passed the whole sign-off
at the release bars (`SIGNOFF PASS`, 31 checks, run 016), with the release
1.2 goals, the frozen boundary check against release 1.0, the hand-off
records rebuilt equal to the committed ones and the project's own checks
(8 of 8). The block draws 27.4 mW on the workload against release 1.1's
27.0 mW, 0.16 mW of it in the spare cells. The runs, the before-and-after
table and the weaknesses that remain are in
[runs/014-spare-cells.rst](runs/014-spare-cells.rst).
Release 1.2 closed with no sign-off item open. One of the project's own
checks misses: `make views-arcs` fails at SS on six input
arcs of the timing model, which lie up to 11.2 ps on the pessimistic side
of the routed paths, from the model writer's treatment of gate inputs that
switch together (run record 010, section 7, and the integration notes).

Release 1.1 is commit cf9fb3a. A clean clone of it passed the whole
sign-off at the release bars (`SIGNOFF PASS`, 31 checks, run 013), and its
record is [runs/010-power-recovery.rst](runs/010-power-recovery.rst). It
recovered power with the function, pins and outline of release 1.0: 27.0
mW on the workload against 44.5 mW.

Release 1.0 is commit 607694b. A clean checkout of it passed the whole
sign-off at the release bars (`SIGNOFF PASS`, run 009), and it still
builds: `make release-1.0` builds its layout from that commit, for the
frozen check. Its record is [runs/009-release-1.0.rst](runs/009-release-1.0.rst).

## Targets

The targets of the specification and of releases 1.1 and 1.2 are given
below with the figures of the release run 016 (commit 897c6f7, equal to
run 015) and the check that gave each. Runs are recorded in
[runs/](runs/README.rst). Figures through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup slack +23.6 ps at SS, TNS 0 | sign-off `slack` |
| Setup slack, releases 1.1 and 1.2 | at least 15 ps | +23.6 ps | sign-off `goals` |
| Hold at SS and FF | no negative slack | +36.0 ps at SS, +12.2 ps at FF | sign-off `slack` |
| Shift mode | 100 MHz | setup +8,460 ps, hold +12.2 ps | sign-off `slack` |
| Power, release 1.2 | at most 27.5 mW on the workload | 27.38 mW (standard cells 12.42 mW, spares 0.16 mW, SRAMs an estimate) | sign-off `goals`, `make power-breakdown` |
| Cell area, releases 1.1 and 1.2 | at most 6,714.3 um2 | 6,683.2 um2, spares included | sign-off `goals` |
| Record latency | at most 17 cycles | 17 cycles | bench `workload` |
| Throughput | at least 3.9 Gpixel/s | 4.0 Gpixel/s | bench `workload` |
| Cells | about 50,000 placed, corrected to the measured count | 42,394 placed (37,435 synthesized) | sign-off `placement` |
| Outline | 140.400 x 222.480 um, fixed at RTL freeze | 31,236 um2 | sign-off `goals` |
| Utilization at start | 54% | 53.86% at the floorplan | flow |
| Aspect ratio | about 1.6 | 1.603 (core 136.08 x 218.16 um) | flow |
| SLVT share | at most 35% of cells | 4.3% | `make vt-share` |
| Insertion delay | 350 ps on clk, 420 ps on clk_axil | 177.7 ps, 166.8 ps | `make clock-tree` |
| Clock skew | at most 80 ps within and between clocks | 38.6 ps | `make clock-tree` |
| Clock gating | throughout, each gate's test enable on scan_en | 74 gates (27 spare), all on scan_en; table with the free-running groups' change shares in the specification | `make test-enable`, `make clock-gating-table` |
| Stage slack at SS | no stage negative | worst +38.2 ps at p09 | `make stage-slack` |
| Routing layers | signals M1 to M7, M8 and M9 power | met, signals on M2 to M7, no wire on M8 or M9 | sign-off `routing` |
| Static IR drop | at most 2% per rail | 0.41% (estimate) | sign-off `ir` |
| Scan | full scan, 8 chains | 8 chains of 923 to 924 flip-flops, spares included, shift as listed, the register copy holds its original's value | `make scan-shift` |
| Reset | no control output unknown after reset | none unknown | `make reset-x` |
| DRC and LVS | none beyond a stock block's | 0 and 0 | sign-off `drc`, `lvs` |
| Equivalence | final netlist equal to the RTL | proved, copies included | `make equiv-final` |
| Equivalence with 1.0 | final netlist equal to the release 1.0 RTL | proved with scan_en low, with `make equiv-final` | `make equiv-release` |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 31 checks | run 016 |
| Boundary from 1.1 on | ports, pins, pin order and outline of release 1.0 | kept, 4 of 4 items | sign-off `frozen` |
| Spare cells, release 1.2 | about 1.5% of placed cells, clusters within about 20 um of every unit | 660 (1.6%) in 25 clusters, each unit with clusters within 20 um | spare cell record |

Release 1.3 keeps every figure of the table above but those given in
the following table, from its run 019 (commit df9c078, equal to run 018).

| Target | Limit | Release 1.3 | Check |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, setup slack at least 15 ps | missed: -1,169 ps at SS, -431 ps at TT, -71 ps at FF on the offset path through the patch | sign-off `slack`, `goals` (open) |
| Slew | 320 ps | 282 pins over at SS, 53 at TT, on patch cells | sign-off `electrical` (open) |
| Equivalence with the synthesized netlist | every register decided | 87 registers of u_intra undecided | sign-off `equiv` (open) |
| Equivalence with the RTL | proved | proved but 323 points on random cycles | sign-off `rtl` |
| Patch proof | every register of the changed units and behind the patch | 1,093 registers and 144 outputs proved | `make eco-check` |
| Base layers | release 1.2's, cells, fill, ports, pins, pin order, outline, M8, M9, V7, V8 | unchanged, 0 cells added, removed, resized or moved, 476 nets rerouted on 13 of 17 masks | sign-off `frozen` |
| Power | at most 27.5 mW | 27.38 mW | sign-off `goals` |
| Abstract | equal to release 1.2's, both with M1 to M7 covered | run 019 predates the cover and differed on M3 to M7; with the cover a patched layout of the same patch is equal | `make views-lef` |

The planned size of about 50,000 placed cells was an estimate. `LANES = 4`
is the largest value that the specification offers, no logic was added to
reach the estimate, and the block measures 42,394 placed cells.

The hand-off records, the stage slack table, the register clone record
and the spare cell record, are in [doc/records](doc/records), generated from the routed database and
compared with a rebuilt copy at every whole sign-off.

## Use

The tools the project needs are the synthesis, layout, simulation and
equivalence tools named in [tools/](tools/README.rst), the open tools
OpenROAD, OpenSTA, Verilator and KLayout, Python 3 with NumPy, PyYAML and
python-sat (for the functional patch), and the sign-off command `signoff`,
which is the project's sign-off. The Python packages are pinned in
[requirements.txt](requirements.txt) and installed by `make python-packages`,
which the steps that import them run first and which calls pip again only
after the file changes.

The test command runs the model's self-test and all twelve testbench runs:

    make test

The flow runs by stage, each stage rerun only when the content of its
inputs changes:

    make synth           # gate netlist
    make place           # floorplan, power grid, scan and spares, placement, of the new RTL
    make gds views       # release 1.2's layout with the functional patch, GDS and hand-off views
    make records         # stage slack table, clone, spare cell and patch records
    make views-check views-arcs   # views read back, models against the database
    make checks          # the project's own checks on the latest layout, the test enable trace included
    make release-1.0     # release 1.0 layout from commit 607694b
    make release-1.2     # release 1.2 layout from commit 897c6f7, the base of the patch and of the frozen check
    make eco-check       # the patched netlist proved against the netlist of the new RTL
    make views-lef       # the abstract compared with release 1.2's, both covered on M1 to M7
    make patch-picture   # the spares that carry the patch, marked over the units
    make signoff         # everything above, the whole sign-off and the checks
    make power-breakdown POWER_RUN=NNN       # standard-cell power of a whole sign-off run by class and unit
    make clock-gating-table CLOCK_GATING_RUN=NNN   # register groups, gates and enables with their load shares
    make equiv-release   # the RTL proved equal to release 1.0's, SRAM wrappers one by one

`build/` is expected to be a link to a folder with room for the databases
(about 3 GB). From an empty build folder, release 1.2's layout takes about
20 minutes, the patch and its routing about 5, and the whole sign-off
about 30 minutes on ten cores.
