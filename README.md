# LAMBALLE-DME

LAMBALLE-DME is the branch delay and memory-polynomial mismatch estimator of
a dual-input digital Doherty transmitter. It captures aligned 1,024-sample
snapshots of the main drive, the peaking drive and the observation receiver,
runs a complex RLS estimator of 12 memory-polynomial terms over every eighth
sample, refines the peaking branch delay by one clamped Newton step per
snapshot, and writes the coefficients and the delay to the DFE. It is one
flat ASAP7 partition at 1.0 GHz with three capture SRAMs and two matrix
register files. From release 1.3 on, the base layout also holds 54 clusters
of spare cells for fixes in metal only.

![Routed layout](doc/images/route.png)

The picture, drawn by `flow/route_image.py` from the GDS of the present
RTL's closed database (release 1.4, run clean-i; runs rel16-a and clean-h drew the same
picture), shows the wiring on M2 to M7 and the
macro outlines. The capture banks MAIN, PEAK and OBS stand at the
north-west and the two matrix banks further east, under the M6 and M7
straps of the power grid. The streams and DFE outputs enter on the south
edge.

## Releases

Each release is the commit of one uninterrupted clean-checkout `make
signoff`, and the run records in `runs/` hold the account of each.
Releases 1.0 to 1.3 passed both sign-offs. Release 1.4 is not signed off:
both of its sign-offs end SIGNOFF OPEN on the size check alone.

| Release | Commit | What it added | Record |
|---|---|---|---|
| 1.0 | 217b8d0 | first closed and leakage-recovered layout with views | runs, router rules, clean rebuilds and release 1.0 |
| 1.1 | c39fe20 | the router's last DRC markers removed | runs, last router markers and release 1.1 |
| 1.2 | a174780 | hand-off timing models, late and early, checked against the flat timing | runs, hand-off timing models and release 1.2 |
| 1.3 | 2d2fd09 | 54 clusters of spare cells for fixes in metal only | runs, spare cells and release 1.3 |
| 1.4 | 669288a | the mended update arithmetic (one hold flag per term, the normalizer's operand without a limit, the leak of one row of P per update) and a second driver for routed clock nets over 130 ps of extracted load slew; not signed off, the size check open | runs, estimator update mend and layout, sections 7 and 8 |

Release 1.4 (commit 669288a, RTL of 7277f05, flow of b42e7b6) is the
release in force, and it is not signed off. It holds the update arithmetic
mended since release 1.3: one hold flag per term, the normalizer's operand
without a limit, and a leak of one row of P per update, which bounds P
along directions rather than terms (specification, section 4.5; design
review, DR-20, DR-21 and DR-23). Its clean-checkout `make -j2 signoff
THREADS=8 SIGNOFF_ARGS=--record` (run clean-i, 3 h 16 min) ended with exit
code 0: the closed database's sign-off (signoff-41) and the handed-over
database's (signoff-42) each end SIGNOFF OPEN with only the size check
open, the five rebuilt views agree with the committed ones, and every own
check of the project passes on both databases, the `core_clk` pair skew
at FF included (39.8 ps against 45 ps). `signoff run ... --release` was
not run: its bars allow nothing open, so it fails while the size check is
open. Release 1.3 (commit 2d2fd09, RTL of d9ce873) is replaced.

## Targets and results

The table gives release 1.4 (commit 669288a) and its clean-checkout run
clean-i. Run signoff-41 is the sign-off of its closed database and
signoff-42 that of the leakage-recovered one, and both recorded
`runs/signoff.csv`. Run rel16-a, which built the committed views in a
development build, and its sign-offs signoff-39 and signoff-40 gave the
same figures. Release 1.3's figures (RTL of d9ce873) stand in the README
of commit be22a65 and in `runs/spares.rst`. The block is flat, so the
sign-off's timing is the flat timing of the whole design. SRAM timing and
power rest on typical-only views and are estimates. Cell counts and areas
give the design's own cells and the 1,890 spare cells apart.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sign-off, closed database | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 27 checks passed (the lock among them), size open, 6 not applicable (the record among them: its 15 figures were written, not compared) | signoff-41 (clean-i) | 669288a |
| Sign-off, handed-over database | SIGNOFF PASS with `--release` | SIGNOFF OPEN, not signed off: 29 checks passed (the lock, the frozen start and the five rebuilt views among them), size open, 4 not applicable (the record among them: its 16 figures were written, not compared); run without `--release`, whose bars cannot pass while the size check is open | signoff-42 (clean-i) | 669288a |
| Clock, core_clk | 1.0 GHz at SS and FF, func and shift | closed: setup +6.3 ps (SS), hold +34.9 ps (SS) and +10.2 ps (FF), shift setup +4.36 ns; handed over: setup +6.7 ps (SS), hold +34.9 ps (SS) and +9.9 ps (FF), shift setup +4.28 ns | signoff-41, signoff-42 | 669288a |
| core_clk skew over register pairs | 80 ps at SS, 45 ps at FF | closed: 71.2 ps at SS, 39.8 ps at FF; handed over: 71.2 ps at SS, 39.8 ps at FF, between u_sequencer.u_matrix.entry_col[2] and lane 0's op_held | clean-i, `flow/clock_skew.tcl` | 669288a |
| Port registers against the mean clock arrival | 50 ps | 35.3 ps at most | signoff-41 | 669288a |
| Clock slew at the clock pins | 60 ps at TT | 32.5 ps | signoff-41 | 669288a |
| Cells | about 48,000 (sign-off bar 72,000 after synthesis) | 110,795 after synthesis, 2.31 times the requirement; the size check counts 100,506 with buffers and ties aside, against 72,000, not met; 111,631 placed with the spares, taps and hold buffers | signoff-41 | 669288a |
| Spare cells | one full set within 25 um of every row site; about 1% to 2% of the standard-cell area | 54 clusters, 1,890 cells; 23.38 um at worst on the sampled points, 24.56 um with the sampling error; 192.9 um2, 1.31% of the design's 14,724.6 um2 on the handed-over database; the floorplan check passes on both databases | clean-i, `flow/check_floorplan.tcl` | 669288a |
| Outline | die 254.88 x 129.60 um | 254.88 x 129.60 um, core 250.56 x 125.28 um | signoff-41 | 669288a |
| Starting utilization | 54% at the freeze; the flow takes 53% to 60% | 58.7% | clean-i, floorplan stage | 669288a |
| Final utilization | | 63.1% with taps and spares | signoff-41 | 669288a |
| Static IR drop | 3% per rail | VDD 1.86%, VSS 2.38% | signoff-41 | 669288a |
| Vt mix of placed cells | SLVT at most 28%, RVT at least 35% | before recovery SLVT 0.5%, RVT 85.3%; after SLVT 0.3%, RVT 96.8% | clean-i, `flow/vt_mix.tcl` | 669288a |
| Power at TT | | 56.83 mW on test=workload (leakage 0.68 mW, clock 8.45 mW), closed database | signoff-41 | 669288a |
| Leakage at TT | below the closed database's | 679.4 uW before recovery, 663.7 uW after | signoff-41, signoff-42 | 669288a |
| DRC markers that the sign-off sets aside | | 17,192 in 9 rules that stock blocks break too; 0 in any other rule | signoff-41 | 669288a |
| Scan chains | 8, within one flop | 8 chains of 1,395 to 1,396 flops (11,163 scan flops; the 108 spare scan flops in none), flushed in the final netlist of the closed database and of the handed-over one | clean-i | 669288a |
| Timing models against the flat timing | optimism at most 0.5 ps, pessimism at most 3 ps per arc, SS and FF | MODEL CHECK PASS at SS and FF: 22,444 arcs and points within the bounds at each; least safe away from the SDC's point 0.212 ps optimistic (SS) and 0.170 ps (FF), within 0.5 ps | clean-i, `make signoff-vt` | 669288a |
| Update latency at two lanes | 200 cycles | 194 cycles (265 at one lane, measured on a scratch build) | func-2, bench test=workload | 7277f05 |
| Snapshot time | about 26,000 cycles | 25,320 cycles | func-2, bench test=workload | 7277f05 |
| Tracking after an amplifier change | residual at most 5% of the first in the third snapshot (backed-off drive), 15% in the fourth (Doherty drive) | 3.0% and 0.6% | func-2, `test=tracking` | 7277f05 |
| Tracking under a single tone | residual at most twice a floating-point RLS's plus 1 LSB (3.331 LSB) after 508 updates | 1.267 LSB (572.570 LSB with the arithmetic before the leak) | func-2, bench-4, `test=tracking` | 7277f05, 460bc1c |
| Recovery after a saturating sequence | coefficients within 0.05 after seven normal snapshots | 0.0389 | func-2, `test=recovery` | 7277f05 |
| Bench bit-exact against the model | all runs | 12 of 12 runs pass | func-3 | dce889d |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.8% of branches | func-3 | dce889d |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | func-3 | dce889d |

The IR figure feeds each rail over its 12 M9 pin shapes as ideal sources,
which is the sign-off's default for a block. The Vt mix excludes fill,
taps and decaps. The five memories hold most of the leakage, which no
threshold swap reaches. The record of the runs is `runs/estimator.rst`,
sections 7 and 8, with excerpts in `runs/excerpts/make_signoff_clean-i.txt` and
`runs/excerpts/leakage_skew_clean-i.txt`.

## Status

Release 1.4 is not signed off while the sign-off's size check fails: the
present RTL synthesizes to 110,795 cells against the bar of 72,000
for the specification's about 48,000, so `signoff run` ends SIGNOFF OPEN
at best. Every other check of the sign-off, and every own check of the
project, passes on the closed and on the handed-over database of its
clean-checkout `make signoff` (run clean-i, signoff-41 and signoff-42).

The flow builds the design from its RTL to a routed, closed GDS and signs
it off (`make signoff`). The floorplan takes the outline of the freeze as
fixed settings; the power grid meets every spacing and via rule of the
deck that a grid can meet; the tree stage delays a gated branch that the
builder leaves early and gives a tree net whose sinks see over 130 ps of
estimated slew a second driver; the scan chains are stitched within clock
branches; the route stage gives the router the deck's rules that the
kit's technology LEF states too loosely (`flow/router_rules.tcl`). The ECO
stage repairs the routed database and routes it again, and the ECO fix
stage, run twice, repairs what a routing leaves on its own extraction,
gives a routed clock net over 130 ps of extracted load slew a second
driver, and lays again only the nets that it changes. The leakage-recovery
ECO swaps cells to higher thresholds without moving a wire (`make eco-vt`),
and its result is signed off against a frozen start and handed over with
the views of `make views`, whose timing models are compared with the flat
timing in `make signoff`. The integration notes are `doc/integration.rst`.

Open:
- `runs/patches/tree-1.patch`, the tree trial, applies to `flow/cts.tcl`
  of commit 00f1ae7 and is not applied by make or CI; the same change is
  part of the tree stage from commit 6388001 on.
- The block has 110,795 cells after synthesis, about 2.3 times the
  specification's about 48,000. The gain unit with its reciprocal and the
  two lanes hold most of them, and two lanes are the fewest that meet the
  200-cycle update (signoff/pending, row `lamballe_dme*:size`; runs,
  sizing and the lane count).
- The leak slows the learning of weakly excited terms: after the
  saturating sequences, 10 of 40 end above a coefficient error of 0.05
  after seven normal snapshots (6 of 40 before the leak), and the residual
  after an amplifier change is 4.02 LSB under a Doherty drive and 6.54 LSB
  under a narrowband one, where a floating-point RLS reaches 1.54 and 1.42
  (design review, DR-27). STATUS.hold is set in normal operation and says
  little about the drive (DR-24).
- The branch delay does not converge over the delay grid of the long model
  runs, and the 24-snapshot runs miss the 4 LSB delay check at m = 6 and
  m = 12 (signoff/pending, row delay_convergence; runs, long model runs).
- Five mutants survive, four judged unreachable by a short test and one
  shown equivalent at the ports by a SAT proof on a scratch copy (runs,
  mutants and survivors).
- The sign-off's DRC runs the deck on a sample of windows and sets aside
  markers in 9 rules that stock blocks break too, among them V5.M6.AUX.2
  and V7.M8.AUX.2, which flag every cut inside a horizontal M6 or M8 wire
  (signoff/pending, row drc_grid_horizontal_vias).
- LVS traces metal and vias to the cell pins without a device extraction,
  since the kit has no LVS deck.
- The timing models are of func only; the shift mode is timed flat. They
  hold for a top that drives the block's pins with the kit's buffers
  within their `max_transition` and `max_capacitance` (runs, hand-off
  timing models and release 1.2, section 5).
- The skew script judges the pairs of the four worst setup and hold paths
  into each endpoint, not every connected pair.
- The M1 corner guards of `flow/router_rules.tcl` are obstruction squares
  added to the cell masters inside the database (runs, last router markers
  and release 1.1). The flow has no whole-die check of the router's rules
  of its own, and `flow/reroute_nets.txt` is empty for this routing.
- The ECO's own sign-off configuration for a later fix with the spares
  (specification, section 9.4) is not written.

`signoff/pending` lists the misses that the sign-off sees, with their
figures.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also needs Yosys with read_slang,
OpenROAD, OpenSTA's own `sta` (for the model check), Verilator 5, Icarus
Verilog, Python 3 with pytest and NumPy, the
klayout Python module (for `flow/stream_gds.py` and `flow/drc_markers.py`),
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, the self-tests of the timing-model writer
and the model check (`make test-flow`), the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an unconnected supply or an outline
other than the freeze), `signoff run --early` on the placed database, the
floorplan check with the spare cells, and `make test-spares` (the spare
check failing on a faulty copy, and the spare two-bit register in
simulation).

The full sign-off, outside CI (at 8 threads from a clean checkout, 2 h 32
min as `make signoff` in run clean-a, and 2 h 0 min, 2 h 8 min and
2 h 20 min as `make -j2 signoff`, which runs the closed sign-off
beside the leakage recovery, in runs clean-c, clean-d and clean-e, and
3 h 56 min with the spare cells in run clean-g, and 3 h 16 min for release 1.4 in run clean-i (clean-h took 4 h 26 min to the closed GDS alone of the same stages, so times vary by more than a factor of two between runs); most of
it in detailed routing, the threshold swaps, the two sign-offs and, since
release 1.2, the flat timing of the models' tables):

    make signoff

`make signoff RELEASE_ARGS=--release` holds the handed-over database's
sign-off to the release bars as well. It runs `make signoff-final` (the
sign-off of the closed database, then the
skew at SS and FF, the scan flush, the reset simulation, the Vt mix and the
floorplan check), `make signoff-vt` (the views, the sign-off of the
leakage-recovered database, the model check at SS and FF, and the same own
checks on it), and the leakage by flavour and unit before and after.

Stages, each rerun only when the contents of its inputs change: `make
synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `extract`,
`eco` (timing repair on the routed database, then the whole design routed
again), `extract-eco`, `eco-fix` (repair on the ECO's own routing, with only
the changed nets laid again), `extract-fix`, `eco-fix-2` (the same on the
first fix's routing), `final` (fill and the final views), `gds`,
`extract-final`, `eco-vt` (leakage recovery) and `gds-vt`.
`make views` builds the hand-off views into `build/views`, and `make
check-models` compares the committed models with the flat timing of the
handed-over database on the sign-off's last extraction. Other targets:
`make scan-flush` (the eight chains of the placed netlist), `make cases`
(regenerates tests/cases from the model) and `make long-model-runs` (the
long runs, outside CI).
