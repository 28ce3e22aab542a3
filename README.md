# LAMBALLE-DME

LAMBALLE-DME is the branch delay and memory-polynomial mismatch estimator of
a dual-input digital Doherty transmitter. It captures aligned 1,024-sample
snapshots of the main drive, the peaking drive and the observation receiver,
runs a complex RLS estimator of 12 memory-polynomial terms over every eighth
sample, refines the peaking branch delay by one clamped Newton step per
snapshot, and writes the coefficients and the delay to the DFE. It is one
flat ASAP7 partition at 1.0 GHz with three capture SRAMs and two matrix
register files.

![Routed layout](doc/images/route.png)

The picture, drawn by `flow/route_image.py` from the GDS of the
leakage-recovered database (run eco-vt-1 of the closure pass), shows the
wiring on M2 to M7 and the macro outlines. The capture banks MAIN, PEAK and
OBS stand at the north-west and the two matrix banks further east, under
the M6 and M7 straps of the power grid. The streams and DFE outputs enter
on the south edge.

## Release 1.0

Release 1.0 is prepared at the commit that adds this section and is not
yet declared. Its design was built by `make` from a clean checkout of
commit f88a565 (`make -j2 signoff-final views`, then `make signoff-vt`),
and the later commits change only the recovered database's sign-off
configuration, the committed views, the skew recipe of the Makefile,
documents and records, none of which is an input of a flow stage, so the
content stamps kept every database. `signoff run
signoff/lamballe_dme_vt.toml --release` on that database (run signoff-7)
gave SIGNOFF PASS with 31 checks passed, the record check among them, and
3 not applicable (antenna, levels, faults). The release is declared once
one uninterrupted `make signoff` from a clean checkout of the release
commit reproduces these verdicts and figures (pending row
clean_make_signoff).

## Targets and results

The RTL is that of commit d9ce873, the RTL freeze. Runs signoff-3 (the
closed database, before leakage recovery) and signoff-5 (the
leakage-recovered database that is handed over) are the sign-off's runs on
the closure pass, built from a clean checkout of commit f88a565. The first
sign-off of the recovered database (signoff-4) passed 30 checks and failed
the record check only, since `runs/signoff.csv` had no row for its
configuration yet; signoff-5 and signoff-6 repeated both sign-offs with
`--record`. The flow stages ran at f88a565, signoff-3 at that commit, and
signoff-4 to signoff-7 at dc62cf3, which adds the committed views and the
leakage goal. The block is flat, so the sign-off's timing is the flat timing
of the whole design. SRAM timing and power rest on typical-only views and
are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sign-off, closed database | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable (signoff-3); 28 passed with `--record` (signoff-6) | signoff-3, signoff-6 | f88a565, dc62cf3 |
| Sign-off, handed-over database | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable (signoff-5, with `--record`) | signoff-5 | dc62cf3 |
| Clock, core_clk | 1.0 GHz at SS and FF, func and shift | setup +6.8 ps (SS), hold +10.4 ps (FF), shift setup +4.32 ns | signoff-5 | dc62cf3 |
| core_clk skew over register pairs | 80 ps at SS, 45 ps at FF | 46.4 ps at SS, 39.7 ps at FF | signoff-3, `flow/clock_skew.tcl` | f88a565 |
| Port registers against the mean clock arrival | 50 ps | 33.8 ps at most | signoff-5 | dc62cf3 |
| Clock slew at the clock pins | 60 ps at TT | 32.9 ps | signoff-5 | dc62cf3 |
| Update latency at two lanes | 200 cycles | 193 cycles | signoff-5, bench test=workload | dc62cf3 |
| Snapshot time | about 26,000 cycles | 25,319 cycles | signoff-5, bench test=workload | dc62cf3 |
| Cells | about 99,400 after synthesis (sign-off bar 144,000) | 99,374 after synthesis, 100,171 placed | signoff-3 | f88a565 |
| Outline | die 254.88 x 129.60 um | 254.88 x 129.60 um, core 250.56 x 125.28 um | signoff-3 | f88a565 |
| Starting utilization | 54% | 54.0% | place-6 | f88a565 |
| Final utilization | | 57.9% with taps | signoff-3 | f88a565 |
| Static IR drop | 3% per rail | VDD 1.84%, VSS 2.37% | signoff-5 | dc62cf3 |
| Vt mix of placed cells | SLVT at most 28%, RVT at least 35% | before recovery RVT 83.5%, SLVT 0.6%; after RVT 96.7%, LVT 3.1%, SLVT 0.3% | eco-vt-1, `flow/vt_mix.tcl` | f88a565 |
| Leakage at TT | below the closed database's | 0.679 mW before, 0.662 mW (standard cells 34.2 to 17.4 uW) after | signoff-3, signoff-5 | f88a565, dc62cf3 |
| Power at TT | | 53.8 mW (leakage 0.66 mW, clock 7.7 mW) on test=workload | signoff-5 | dc62cf3 |
| Bench bit-exact against the model | all runs | 16 of 16 items pass, also on both netlists from 4 starts | signoff-5 | dc62cf3 |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.8% of branches | signoff-5 | dc62cf3 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff-5 | dc62cf3 |
| Scan chains | 8, within one flop | 1,253 to 1,254 flops, 6 hops between clock branches, flushed in the final netlist | `make signoff-vt` | dc62cf3 |

The IR figure feeds each rail over its 12 M9 pin shapes as ideal sources,
which is the sign-off's default for a block. The Vt mix excludes fill,
taps and decaps. The five memories hold 95% of the leakage, which no
threshold swap reaches.

## Status

The closure pass is done. The floorplan takes the outline of the freeze as
fixed settings, the power grid meets every spacing and via rule of the
deck that a grid can meet, the clock tree stage delays a gated branch that
the tree builder leaves early, and the scan chains are stitched within
clock branches. `make signoff-final` rebuilds the design from a clean
checkout to a routed GDS and signs it off (run signoff-3), and the
leakage-recovery ECO then swaps cells to higher thresholds on the routed
database without moving a wire (`make eco-vt`), whose result is signed off
against a frozen start (runs signoff-4 and signoff-5) and handed over with the views of
`make views`. The records are `runs/closure.rst` and `runs/leakage.rst`,
and `runs/signoff.csv` holds the figures that later runs are compared with.
The integration notes are `doc/integration.rst`.

The RTL is frozen at commit d9ce873 (specification, section 9.1).

Open:
- The branch delay does not converge over the delay grid of the long model
  runs: three attempts within the specified method failed 72 to 75 of 84
  cases, because the peaking taps absorb most of the curvature and put the
  adapted optimum above the true delay (signoff/pending, row
  delay_convergence; runs, long model runs, section 7).
- Five mutants survive, four judged unreachable by a short test and one
  shown equivalent at the ports by a SAT proof on a scratch copy (runs,
  mutants and survivors).
- The sign-off's DRC ran the deck on 68 of the die's 338 windows and set
  aside 16,295 markers in 14 rules that stock blocks break too. The grid's
  V5.M6.AUX.2 and V7.M8.AUX.2, which flag every cut inside a horizontal
  wire, and the router's own markers remain (runs, closure pass, section 4).
- LVS traced metal and vias to the cell pins without a device extraction,
  since the kit has no LVS deck.
- The Liberty models leave out the SDC's derates, so they are optimistic
  by up to 40 ps against the signed-off timing, and they hold only the late
  clock-to-output (integration notes, section 8).
- Setup at SS holds by +6.8 ps. The capture unit's clock branch is not
  balanced within itself, and its registers' spread sets the worst global
  route path (runs, closure pass, section 3).
- The skew script judges the pairs of the four worst setup and hold paths
  into each endpoint, not every connected pair.
- The design was built in two make calls from the clean checkout, not by
  one `make signoff` on the release commit, so the 2% reproduction of these
  figures by a clean run is not yet shown.

`signoff/pending` lists these misses with their figures: delay_convergence,
drc_router_markers, drc_grid_horizontal_vias, clean_make_signoff and
mutant_survivors. The last four rows were added after run signoff-7.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also needs Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog, Python 3 with pytest and NumPy, the
klayout Python module (for `flow/stream_gds.py` and `flow/drc_markers.py`),
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an unconnected supply or an outline
other than the freeze), `signoff run --early` on the placed database, and
the floorplan check.

The full sign-off, outside CI (about 2.5 hours at 8 threads from a clean
checkout, most of it in detailed routing, the threshold swaps and the two
sign-offs; `make -j2 signoff` runs the closed and the recovered sign-off
side by side):

    make signoff

It runs `make signoff-final` (the sign-off of the closed database, then the
skew at SS and FF, the scan flush, the reset simulation, the Vt mix and the
floorplan check), `make signoff-vt` (the views, the sign-off of the
leakage-recovered database, and the same own checks on it), and the
leakage by flavour and unit before and after.

Stages, each rerun only when the contents of its inputs change: `make
synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `extract`,
`eco` (timing repair on the routed database), `final` (fill and the final
views), `gds`, `extract-final`, `eco-vt` (leakage recovery) and `gds-vt`.
`make views` builds the hand-off views into `build/views`. Other targets:
`make scan-flush` (the eight chains of the placed netlist), `make cases`
(regenerates tests/cases from the model) and `make long-model-runs` (the
long runs, outside CI).
