# Genipap-AQM

Genipap-AQM is the spatio-temporal complexity and adaptive-quantization map
engine of a video transcoding chip, built as one hard macro in ASAP7 for
1.0 GHz. It scores every 32x32 block of a frame by intra SATD (DC, plane,
horizontal and vertical prediction from source neighbours), gradient energy
and temporal SAD, sends a 64-bit record per block, and after each frame
streams signed QP offsets normalized to the frame mean. The chip holds four
copies. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst).

<img src="doc/images/genipap_aqm_placed.png" alt="Placed layout" width="240">

The block is not signed off. The layout has been taken through detailed
placement, and the open items stand in [signoff/pending](signoff/pending).

## Targets

The targets of the specification are given below with the figures measured
so far and the run that gave each. Runs are recorded in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup WNS +25.7 ps placed, ideal clocks | 002 |
| Hold at SS and FF | no negative slack | not measured (no clock tree yet) | |
| Record latency | at most 17 cycles | 17 cycles | bench `workload` |
| Throughput | at least 3.9 Gpixel/s | 4.0 Gpixel/s | bench `workload` |
| Cells | about 50,000 placed | 38,577 synthesized | 001 |
| Utilization at start | 54% | 53.9% at floorplan | 002 |
| Aspect ratio | about 1.6 | 1.601 (core 136.3 x 218.2 um) | 002 |
| SLVT share | at most 35% of cells | 9.8% placed | 002 |
| Insertion delay | 350 ps on clk, 420 ps on clk_axil | not measured | |
| Clock skew | at most 80 ps | not measured | |
| Routing layers | signals M1 to M7, M8 and M9 power | set in the flow, not routed yet | |
| Static IR drop | at most 2% per rail | not measured | |
| Stage slack table | no stage negative at SS | not measured (routed database needed) | |
| Sign-off | SIGNOFF PASS | not run whole yet | |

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
    make early           # sign-off of constraints and taps on the placed design
    make signoff         # whole sign-off

`build/` is expected to be a link to a folder with room for the databases.
