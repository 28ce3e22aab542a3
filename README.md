# LAMBALLE-DME

LAMBALLE-DME is the branch delay and memory-polynomial mismatch estimator of
a dual-input digital Doherty transmitter. It captures aligned 1,024-sample
snapshots of the main drive, the peaking drive and the observation receiver,
runs a complex RLS estimator of 12 memory-polynomial terms over every eighth
sample, refines the peaking branch delay by one clamped Newton step per
snapshot, and writes the coefficients and the delay to the DFE. It is one
flat ASAP7 partition at 1.0 GHz with three capture SRAMs and two matrix
register files.

![Placed layout](doc/images/placement.png)

The picture, drawn by `flow/place_image.py` from run place-4 after detailed
placement, shows the capture banks MAIN, PEAK and OBS at the north-west and
the two matrix banks further east, with flops in red. The streams and DFE
outputs enter on the south edge.

## Targets and results

The figures come from the runs named, on the RTL of the commit given. SRAM
timing rests on typical-only views and is an estimate.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Clock, core_clk at SS | 1.0 GHz | placed WNS -34.0 ps, TNS -2,364 ps (ideal clocks) | place-4, d9ce873 |
| Update latency at two lanes | 200 cycles | 193 cycles | bench test=workload, d9c5a61 |
| Snapshot time | about 26,000 cycles | 25,319 cycles | bench test=workload, d9c5a61 |
| Cells | about 48,000 (sign-off bar 144,000) | 99,632 after synthesis, 2.1 times the plan | place-4, d9ce873 |
| Starting utilization | 54% | 54.0% (core 250.56 x 125.28 um) | place-4 |
| Macro area | at least 4,775 um2 | 4,775 um2 | place-4 |
| Bench bit-exact against the model | all runs | 12 of 12 pass | signoff --only bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff --only mutants, d9c5a61 |
| Setup and hold uncertainty | 30 ps, 8 ps | in the constraints | signoff --early |
| Port budgets | 400 ps streams and DFE, 5 ns ring | in the constraints | signoff --early |
| Static IR drop | 3% per rail | not run yet | |
| Vt mix | SLVT at most 28%, RVT at least 35% | not run yet | |

## Status

Closed so far: the specification, the bit-exact model and its cases, the full
RTL at two lanes, the self-checking testbench (12 runs, bit-exact), the
constraints of both modes, and the flow through detailed placement with
scan flops swapped in. `signoff run --only lock,design,bench,mutants` and
`signoff run --early` on the placed database pass.

Open:
- The block has about twice the planned 48,000 cells (runs, sizing).
- The branch delay does not converge reliably in the long model runs,
  because the three peaking taps absorb part of the delay error (runs, long
  model runs).
- Two mutants of the draw over all modules and three of the control draw
  survive; four are judged unreachable by a short test and one is not yet
  analysed (runs, mutants and survivors).
- Clock trees and global routing run outside CI (`make cts grt`): at global
  route setup misses by 3.4 ps on core_clk paths and by 33.7 ps on one
  scan-input path, FF hold is +12.1 ps and there is no overflow (runs,
  run grt-2). Detailed routing, GDS and a full sign-off run are not done,
  so the design is not signed off.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also needs Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog, Python 3 with pytest and NumPy, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the four-state reset simulation,
`signoff run --only lock,design,bench,mutants`, the flow through placement
(which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
placed database, and the floorplan check.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make grt`, `make scan-flush` (shifts a pattern through the
eight chains of the placed netlist), `make cases` (regenerates tests/cases
from the model) and `make long-model-runs` (the long runs, outside CI).
