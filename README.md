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

The picture, drawn by `flow/route_image.py` from the GDS of the mended
RTL's leakage-recovered database (run rel14-d, not a release; release
1.3's picture is in the README of commit 2d2fd09), shows the wiring on M2
to M7 and the macro outlines. The capture banks MAIN, PEAK and OBS stand
at the north-west and the two matrix banks further east, under the M6 and
M7 straps of the power grid. The streams and DFE outputs enter on the
south edge.

## Releases

Each release is the commit of one uninterrupted clean-checkout `make
signoff` whose sign-offs passed, and the run records in `runs/` hold the
account of each.

| Release | Commit | What it added | Record |
|---|---|---|---|
| 1.0 | 217b8d0 | first closed and leakage-recovered layout with views | runs, router rules, clean rebuilds and release 1.0 |
| 1.1 | c39fe20 | the router's last DRC markers removed | runs, last router markers and release 1.1 |
| 1.2 | a174780 | hand-off timing models, late and early, checked against the flat timing | runs, hand-off timing models and release 1.2 |
| 1.3 | 2d2fd09 | 54 clusters of spare cells for fixes in metal only | runs, spare cells and release 1.3 |

Release 1.3 (RTL of d9ce873) is the release in force. The RTL has changed
since then in the update arithmetic alone: one hold flag per term, the
normalizer's operand without a limit, and a leak of one row of P per
update, which bounds P along directions rather than terms (specification,
section 4.5; design review, DR-20, DR-21 and DR-23). No release follows
that RTL yet, because its layout @@LAYOUT_STATUS@@.

## Targets and results

The table gives the mended RTL (commit e8ac21c) and its layout. Runs
rel14-a (from a clean clone of 12e53ae to routing), rel14-c (the ECO stage
of 8b515a1) and rel14-d (the ECO fix stage of 00f1ae7 and everything after
it) built the databases in one clone, stage after stage; signoff-33 is
the sign-off run of the closed database and signoff-34 that of the
leakage-recovered one, and both recorded `runs/signoff.csv`. No clean-checkout `make signoff` has rebuilt
them yet. Release 1.3's figures (RTL of d9ce873) stand in the README of
commit be22a65 and in `runs/spares.rst`, section 5. The block is flat, so
the sign-off's timing is the flat timing of the whole design. SRAM timing
and power rest on typical-only views and are estimates. Cell counts and
areas give the design's own cells and the 1,890 spare cells apart.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Sign-off, closed database | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 27 checks passed (the lock among them), size open, 6 not applicable (the record among them: its 15 figures were written, not compared) | signoff-33 (rel14-d) | 00f1ae7 |
| Sign-off, handed-over database | SIGNOFF PASS with `--release` | SIGNOFF OPEN, not signed off: 29 checks passed (the lock, the frozen start and the five rebuilt views among them), size open, 4 not applicable (the record among them: its 16 figures were written, not compared) | signoff-34 (rel14-d) | bbc33aa |
| Clock, core_clk | 1.0 GHz at SS and FF, func and shift | closed: setup +5.5 ps (SS), hold +10.4 ps (FF), shift setup +4.37 ns; handed over: setup +5.7 ps (SS), hold +10.4 ps (FF), shift setup +4.28 ns | signoff-33, signoff-34 | 00f1ae7, bbc33aa |
| core_clk skew over register pairs | 80 ps at SS, 45 ps at FF | 47.1 ps at SS; 49.7 ps at FF, not met, on the closed and on the handed-over database | rel14-d, `flow/clock_skew.tcl` | 00f1ae7, bbc33aa |
| Port registers against the mean clock arrival | 50 ps | 35.1 ps at most (FF) | signoff-33 | 00f1ae7 |
| Clock slew at the clock pins | 60 ps at TT | 26.4 ps | signoff-33 | 00f1ae7 |
| Update latency at two lanes | 200 cycles | 193 cycles | signoff-33, bench test=workload | 00f1ae7 |
| Snapshot time | about 26,000 cycles | 25,319 cycles | signoff-33, bench test=workload | 00f1ae7 |
| Cells | about 48,000 (sign-off bar 72,000 after synthesis) | 100,402 after synthesis, 2.09 times the requirement; the size check counts 91,043 with buffers and ties aside, against 72,000, not met; 102,896 placed with the spares | signoff-33 | 00f1ae7 |
| Tracking after an amplifier change | residual at most 5% of the first in the third snapshot (backed-off drive), 15% in the fourth (Doherty drive) | 2.7% and 0.5% (80.9% and 65.3% with the arithmetic of release 1.3) | bench-3, bench-1, `test=tracking` | e8ac21c, 8660957 |
| Recovery after a saturating sequence | coefficients within 0.05 after seven normal snapshots | 0.042 (11.67, every coefficient at its rail, with the arithmetic of release 1.3) | bench-3, bench-1, `test=recovery` | e8ac21c, 8660957 |
| Bench bit-exact against the model | all runs | 12 of 12 runs pass, also on the synthesized and the final netlist from 4 starts | signoff-33 | 00f1ae7 |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.8% of branches | signoff-33 | 00f1ae7 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff-33 | 00f1ae7 |
| Spare cells | one full set within 25 um of every row site; about 1% to 2% of the standard-cell area | 54 clusters, 1,890 cells; 23.38 um at worst on the sampled points, 24.56 um with the sampling error; 192.9 um2, 1.43% of the design's 13,450.9 um2; inputs tied, outputs open, none in a chain, clocks on the core_clk tree, on the closed database and on the handed-over one | rel14-d, `flow/check_floorplan.tcl` | 00f1ae7 |
| Outline | die 254.88 x 129.60 um | 254.88 x 129.60 um, core 250.56 x 125.28 um | signoff-33 | 00f1ae7 |
| Starting utilization | 54% | 54.5% | rel14-a, floorplan stage | 12e53ae |
| Final utilization | | 59.0% with taps and spares | signoff-33 | 00f1ae7 |
| Static IR drop | 3% per rail | VDD 1.85%, VSS 2.37% | signoff-33 | 00f1ae7 |
| Vt mix of placed cells | SLVT at most 28%, RVT at least 35% | before recovery SLVT 0.6%, RVT 85.3%; after SLVT 0.3%, LVT 3.1%, RVT 96.6% (with the spares RVT 96.6%) | rel14-d, `flow/vt_mix.tcl` | 00f1ae7 |
| Leakage at TT | below the closed database's | 678.2 uW before, 662.8 uW after (standard cells 33.7 to 18.3 uW; the five memories 644.5 uW) | signoff-33, signoff-34 | 00f1ae7, bbc33aa |
| Power at TT | | 54.26 mW on test=workload (leakage 0.68 mW, clock 7.75 mW), closed database | signoff-33 | 00f1ae7 |
| DRC markers that the sign-off sets aside | | 16,722 in 9 rules that stock blocks break too; 0 in any other rule | signoff-33 | 00f1ae7 |
| Scan chains | 8, within one flop | 8 chains of 1,270 to 1,271 flops (10,167 scan flops; the 108 spare scan flops in none), flushed in the final netlist of the closed database and of the handed-over one | rel14-d | 00f1ae7 |
| Timing models against the flat timing at the SDC's driving cell and load | optimism at most 0.5 ps, pessimism at most 3 ps per arc, SS and FF, both clock-to-output edges | MODEL CHECK PASS at SS and FF: 22,444 arcs and points within the bounds at each; at the SDC's point within 0.001 ps, least safe at the other points 0.230 ps optimistic (SS) and 0.181 ps (FF), within 0.5 ps | rel14-d, `make signoff-vt` | bbc33aa |
| Release 1.1 models, same check | fails | MODEL CHECK FAIL, 825 (SS) and 834 (FF) of 836 arcs outside the bounds at the SDC's point | models-1 | a174780 on c39fe20's models |

The IR figure feeds each rail over its 12 M9 pin shapes as ideal sources,
which is the sign-off's default for a block. The Vt mix excludes fill,
taps and decaps. The five memories hold 97% of the leakage after
recovery, which no threshold swap reaches.

## Status

The design is not signed off while the sign-off's size check fails. The
mended RTL synthesizes to 100,402 cells, and the size check counts 91,043
of them with buffers and ties aside against the bar of 72,000 for the
specification's about 48,000, so `signoff run` ends SIGNOFF OPEN. Every
other check of the sign-off passes on the mended RTL's closed database
(signoff-33) and on the handed-over one (signoff-34). `make signoff` on the present commit fails,
since the skew script gives 49.7 ps at FF against the specification's
45 ps.

The closure pass, the leakage recovery, the views and the spare cells are
done, and release 1.3 is the release in force. The floorplan takes the outline of the freeze as
fixed settings, the power grid meets every spacing and via rule of the
deck that a grid can meet, the clock tree stage delays a gated branch that
the tree builder leaves early, and the scan chains are stitched within
clock branches. The route stage gives the router the deck's rules that the
kit's technology LEF states too loosely (`flow/router_rules.tcl`), which
removed the router's V1.S.4, M4.S.5, M5.S.5, M1.S.6, M4.S.3 and M4.S.4
markers and its share of M1.S.2. `make signoff` rebuilds the design from a clean checkout to a
routed GDS and signs it off; the ECO stage repairs the routed database and
routes it again, and the ECO fix stage repairs what that routing leaves and
lays again only the nets it changes. The leakage-recovery ECO swaps cells to
higher thresholds on the routed database without moving a wire (`make
eco-vt`), and its result is signed off against a frozen start and handed
over with the views of `make views`, whose timing models are compared with
the flat timing in `make signoff`. The records are `runs/closure.rst`,
`runs/leakage.rst`, `runs/release.rst`, `runs/router_guards.rst` and
`runs/models.rst`. The integration notes are `doc/integration.rst`.

The RTL was frozen at commit d9ce873 and changed after the freeze only for
the update mend (commit e8ac21c; specification, section 9.1).

Open:
- The pair skew at FF misses the specification's 45 ps budget on the
  mended RTL's layout: 49.7 ps on both databases, between registers of the
  capture branch, one of whose tree buffers drives 17 leaves over about 30
  by 60 um. The skew was 50.5 ps on the first routing already and 51.0 ps
  on the placement estimate right after the tree, so it comes from the
  tree. The tree trial tree-1, which gives such a tree net a second
  driver, gave 33.7 ps at FF on its closed database, whose sign-off
  (signoff-35) fails setup by 4.4 ps on a capture cross product; the
  change stays outside the flow as `runs/patches/tree-1.patch`
  (signoff/pending, row clock_skew_ff; runs, estimator update mend and
  layout, section 4).
- The mended RTL's layout was built stage by stage in one clone (runs
  rel14-a, rel14-c and rel14-d), not by one clean-checkout `make signoff`,
  and no release follows it yet. The layout, sign-off and views of the
  release in force are release 1.3's, of the RTL of d9ce873.
- The reports of the ECO stage and of the ECO fix stage counted resized
  cells as removed cells up to commit 20af914: the ECO's "11 removed" in
  rel14-c and the ECO fix's "5 removed" in rel14-d are threshold swaps,
  and no cell was removed. The count is mended after it, and no run has
  used the mended scripts yet.
- Under a single tone every hold flag is set and no entry of P is
  forgotten, so a change of the amplifier is followed at 0.3 to 0.4 dB of
  a priori error per snapshot (design review, DR-23). STATUS.hold is set in
  normal operation and does not tell this case apart (DR-24).
- The block has 99,374 cells after synthesis, 2.07 times the
  specification's about 48,000, and its standard cells take 12,190 um2
  against the plan's 5,500 um2. The gain unit with its reciprocal and the
  two lanes hold 64% of the cells, and two lanes are the fewest that meet
  the 200-cycle update (signoff/pending, row `lamballe_dme*:size`; runs,
  sizing and the lane count).
- The branch delay does not converge over the delay grid of the long model
  runs: three attempts within the specified method failed 72 to 75 of 84
  cases, because the peaking taps absorb most of the curvature and put the
  adapted optimum above the true delay (signoff/pending, row
  delay_convergence; runs, long model runs, section 7).
- Five mutants survive, four judged unreachable by a short test and one
  shown equivalent at the ports by a SAT proof on a scratch copy (runs,
  mutants and survivors).
- The sign-off's DRC ran the deck on 68 of the die's 338 windows and set
  aside 16,169 markers in 9 rules that stock blocks break too: inside the
  kit's cells, the spares' tie cells and flops among them, and
  V5.M6.AUX.2 and V7.M8.AUX.2, which flag every cut inside a horizontal
  M6 or M8 wire, the grid's and the router's (runs, last router markers
  and release 1.1, section 5; runs, spare cells and release 1.3, section
  5).
- LVS traced metal and vias to the cell pins without a device extraction,
  since the kit has no LVS deck.
- The timing models are of func only; the shift mode is timed flat. They
  hold for a top that drives the block's pins with the kit's buffers
  within their `max_transition` and `max_capacitance`; between the points
  timed flat they rest on linear reading and on a table being the sum of a
  data and a clock part, which the flat timing at two corners of every
  table bears out to 0.002 ps (runs, hand-off timing models and release
  1.2, section 5).
- Setup at SS holds by +5.5 ps on the mended RTL's closed database, on a
  path into the capture unit's cross products whose launch register is
  clocked early in the capture branch (+5.7 ps handed over).
- The skew script judges the pairs of the four worst setup and hold paths
  into each endpoint, not every connected pair.
- The M1 corner guards of `flow/router_rules.tcl` are obstruction squares
  added to the cell masters inside the database, and they stay in every
  database from routing on (the DEF and GDS do not carry them). Only
  AOI21x1 and OAI21x1, the cells with M1.S.6 markers in the sign-off's
  windows, are guarded (runs, last router markers and release 1.1,
  sections 3 and 6).

- On release 1.3's routing the router left one marker that it did not
  report (an M4 end-of-line keep-out under the project's tighter rule), and
  the ECO stage laid its two nets again from `flow/reroute_nets.txt`; the
  list is empty for the mended RTL's routing, whose sign-off found no
  router marker, and the flow has no whole-die check of the router's rules
  of its own (runs, spare cells and release 1.3, section 4).
- The scan flush takes 419 to 693 s on the netlist with the spares,
  depending on what runs beside it; it stopped at the former limit of
  480 s in spare-8 and in clean-f, and the limit is now 1800 s (runs,
  spare cells and release 1.3, sections 1, 7 and 8).
- The ECO's own sign-off configuration for a later fix with the spares
  (specification, section 9.4) is not written.

`signoff/pending` lists these misses with their figures: `lamballe_dme*:size`,
clock_skew_ff, delay_convergence, drc_grid_horizontal_vias and
mutant_survivors.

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
3 h 56 min with the spare cells in run clean-g; most of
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
the changed nets laid again), `final` (fill and the final views), `gds`, `extract-final`, `eco-vt` (leakage recovery) and `gds-vt`.
`make views` builds the hand-off views into `build/views`, and `make
check-models` compares the committed models with the flat timing of the
handed-over database on the sign-off's last extraction. Other targets:
`make scan-flush` (the eight chains of the placed netlist), `make cases`
(regenerates tests/cases from the model) and `make long-model-runs` (the
long runs, outside CI).
