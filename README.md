# Genipap-AQM

Genipap-AQM is the spatio-temporal complexity and adaptive-quantization map
engine of a video transcoding chip, built as one hard macro in ASAP7 for
1.0 GHz. It scores every 32x32 block of a frame by intra SATD (DC, plane,
horizontal and vertical prediction from source neighbours), gradient energy
and temporal SAD, sends a 64-bit record per block, and after each frame
streams signed QP offsets normalized to the frame mean. The chip holds four
copies. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst).

<img src="doc/images/genipap_aqm_routed.png" alt="Routed layout" width="240">

The routed block passed the whole sign-off (`SIGNOFF PASS`, runs 005 and
006) and the project's own checks. The RTL is frozen at commit a434be7. Open items
would stand in [signoff/pending](signoff/pending), which lists none.

## Targets

The targets of the specification are given below with the figures measured
and the run that gave each. Runs are recorded in [runs/](runs/README.rst).
Figures through the SRAMs rest on their typical-only views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup slack +35.8 ps at SS | 005 |
| Hold at SS and FF | no negative slack | +35.3 ps at SS, +11.3 ps at FF | 005 |
| Shift mode | 100 MHz | setup +8,431 ps, hold +11.3 ps | 005 |
| Record latency | at most 17 cycles | 17 cycles | 005, bench `workload` |
| Throughput | at least 3.9 Gpixel/s | 4.0 Gpixel/s | 005, bench `workload` |
| Cells | about 50,000 placed | 42,370 placed (38,138 synthesized) | 005 |
| Utilization at start | 54% | 53.86% at the floorplan | 005 |
| Aspect ratio | about 1.6 | 1.603 (core 136.08 x 218.16 um) | 005 |
| SLVT share | at most 35% of cells | 15.5% | 005, `make vt-share` |
| Insertion delay | 350 ps on clk, 420 ps on clk_axil | 164.8 ps, 146.3 ps | 005, `make clock-tree` |
| Clock skew | at most 80 ps within and between clocks | 42.3 ps | 005, `make clock-tree` |
| Stage slack at SS | no stage negative | worst +79.7 ps at p03 | 005, `make stage-slack` |
| Routing layers | signals M1 to M7, M8 and M9 power | met, no wire on M8 or M9 | 005 |
| Static IR drop | at most 2% per rail | 0.58% (estimate) | 005 |
| Scan | full scan, 8 chains | 8 chains of 909 to 910 flip-flops shift as listed | 005, `make scan-shift` |
| Reset | no control output unknown after reset | none unknown | 005, `make reset-x` |
| DRC and LVS | none beyond a stock block's | 0 and 0 | 005 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | 005, 006 |

The stage slack table and the record of cloned registers are in run 005.

## Use

The tools the project needs are the synthesis, layout, simulation and
equivalence tools named in [tools/](tools/README.rst), the open tools
OpenROAD, Verilator and KLayout, Python 3 with NumPy, and the sign-off
command `signoff`, which is the project's sign-off.

The test command runs the model's self-test and all twelve testbench runs:

    make test

The flow runs by stage, each stage rerun only when the content of its
inputs changes:

    make synth           # gate netlist
    make place           # floorplan, power grid, scan, placement
    make gds views       # routed layout, GDS and hand-off views
    make checks          # the project's own checks on the latest layout
    make signoff         # everything to GDS, the whole sign-off and the checks

`build/` is expected to be a link to a folder with room for the databases.
