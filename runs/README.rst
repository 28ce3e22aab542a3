.. ============================================================================
.. README.rst -- table of implementation runs
.. ============================================================================

=====================
LAMBALLE-DME Runs
=====================

1. Table of runs
================

Each run below was made with the project's flow on this machine at 8
threads unless noted, at the SS corner with 5% derate, 30 ps setup
uncertainty and ideal clocks (no tree is built before placement). Slacks are
in ps, areas in um2 of standard cells without the macros. A dash marks a
figure that the stage does not produce yet. The RTL column names the commit
whose RTL the run used.

========= ========== ========== ======= ======== ======= ======== ===== ======= ==========
Run       RTL        Stage      WNS     TNS      Hold    Overflow DRC   Cells   Area
========= ========== ========== ======= ======== ======= ======== ===== ======= ==========
synth-1   cdb9d9a    synthesis  --      --       --      --       --    117,777 18,674
place-1   95b7120    placement  -338.6  -327,461 +30.2   --       --    110,933 17,819
place-2   9498d39    placement  -99.7   -16,752  +30.2   --       --    113,816 --
place-3   9498d39    placement  -108.9  -25,293  +30.2   --       --    112,936 --
place-4   d9ce873    placement  -34.0   -2,364   +28.8   --       --    99,632  12,190
place-5   d9ce873    placement  -57.8   -7,279   +28.3   --       --    99,374  12,190
place-6   d9ce873    placement  -55.4   -4,278   +29.1   --       --    99,374  12,190
========= ========== ========== ======= ======== ======= ======== ===== ======= ==========

Run place-5 is the placement of the first full pass (flow of commit
6529839). Its RTL and synthesis settings are those of place-4, but the
func constraints time ``scan_in[7]`` against ring_clk, which changed the
order of repairs and left 24 ps more on the worst gain-unit path. The
count of place-5 is the sign-off's ``synth_cells``.

Run place-3 repeated place-2 with the ABC delay target lowered from 1,000
to 750 ps, at 4 threads, and was not kept. Runs place-2 and place-4 were
made at 4 threads. The cell counts are those of synthesis, buffers
included; the floorplan stage removes ABC's buffers before placement.

2. Records
==========

The runs that decided something are recorded on their own pages: sizing
(synth-1 and the lane count), placed timing and the pipelining (place-1 to
place-4), mutants and survivors, and the long model runs.

3. Clock trees and global routing
=================================

The runs below continue from place-4 with ``make cts grt`` at 4 threads,
timed at SS and FF in one session with propagated clocks. Setup and hold
are given as slow / fast. The hold buffers are those added at CTS.

========= ========== ========== ============== ============== ======== ===== =================
Run       RTL        Stage      Setup WNS (ps) Hold (ps)      Overflow DRC   Hold buffers
========= ========== ========== ============== ============== ======== ===== =================
cts-1     d9ce873    cts        -72.6 / +159.8 +13.2 / -6.4   --       --    8,043
cts-3     d9ce873    cts        -74.3 / +159.3 +13.7 / -7.6   --       --    4,986
cts-4     d9ce873    cts        -74.6 / +158.8 +14.2 / -7.5   --       --    5,116
grt-2     d9ce873    global rt. -33.7 / +195.8 +38.4 / +12.1  0        --    5,116 + 388
cts-5     d9ce873    cts        -3.7 / +284.0  +31.9 / -7.5   --       --    5,292
grt-3     d9ce873    global rt. -4.4 / +244.3  +32.4 / +12.0  0        --    5,292 + 552
route-1   d9ce873    det. route +12.4 / +245.5 +30.1 / +8.9   --       0     5,844
eco-1     d9ce873    ECO        +12.4 / +244.7 +25.0 / +10.1  --       0     5,855
cts-6     d9ce873    cts        -15.1 / +281.0 +27.7 / -11.1  --       --    3,750
grt-4     d9ce873    global rt. -12.6 / +232.1 +34.0 / +14.7  0        --    3,750 + 216
route-2   d9ce873    det. route +4.5 / +246.2  +21.9 / +5.0   --       0     3,966
eco-2     d9ce873    ECO        +7.0 / +246.2  +22.4 / +10.4  --       0     3,969
========= ========== ========== ============== ============== ======== ===== =================

Runs cts-6 to eco-2 are the closure pass, rebuilt from a clean checkout
on the fixed outline with the changed grid, tree stage and stitching
(place-6 before them: -55.4 ps, TNS -4,278 ps, with ideal clocks), and
recorded in ``runs/closure.rst``. The eco-2 row is the sign-off's timing
of the final database (run signoff-3, SIGNOFF PASS in func and shift); its
leakage recovery (eco-vt-1, signoff-4 and signoff-5) is recorded in ``runs/leakage.rst``.

Runs cts-5 to eco-1 are the first full pass, made with ``make route eco
gds`` at 8 threads from place-5, and recorded in ``runs/first_pass.rst``.
The route-1 row is timed with its extracted parasitics, and the eco-1 row
is the sign-off's timing of the final database (run signoff-1, SIGNOFF
PASS in func and shift).

Run cts-1 hung the SRAM clock pins on the nearest leaf of the register
tree. Runs cts-3 and cts-4 give each SRAM its own buffer, fed from the
ungated tree net whose latency at the pin lies closest to the mean of the
registers within 40 um, which cut the hold buffers from 8,043 to about
5,000 and the core_clk spread at SS from 231 to 160 ps. BUFx16f was kept
over BUFx12 for the tree (mean register latency 374 against 411 ps, skew
208 against 213 ps). After repair at global routing the core_clk paths miss
by at most 3.4 ps (TNS of core_clk alone about -8 ps), and one path from
``scan_in[7]`` to the ring node's scan input misses by 33.7 ps, because the
func constraints time that input against core_clk with the clock's mean
arrival added. Global routing has no overflow (M2 43.3%, M3 36.7%, M4
17.2% used). Detailed routing has not been started.

4. Closure pass: trials, sign-off and leakage recovery
=======================================================

The runs below belong to the closure pass. Trials were made on copies of
the first pass's databases in their own build folders and were not kept
as databases. Figures are those of each run's own report.

=========== ============================================ ============================================================
Run         What                                         Result
=========== ============================================ ============================================================
trial-1     ``make grt`` at 6 threads on the fixed        cts figures equal to those of cts-5 to the last digit
            outline and the 1.0 um M8/M9 gap              (same outline as the first pass), not kept
stitch-1    placement with stitching by clock branch,     hops between branches 1,065 to 6, TNS -7,279 to -4,278 ps,
            2 threads, from the first pass's 3_pdn        flush of the placed netlist passed
tree-1      tree stage with a delay buffer ahead of       basis branch 342.8 to 373.0 ps, hold buffers 5,292 to
            early gates, 4 threads, from place-5          5,794 (an SRAM feed moved to a 198 um net), not kept
tree-2      tree-1 with four candidate SRAM feeds         worst gated-to-free offset 19.5 ps, hold buffers 5,156,
                                                          setup -3.7 ps; adopted
grid-1      grid-only windows through the DRC deck        V2, V4, V6, M8 and M9 spacing markers to zero in five
            (core, both memory types, edges)              windows, no other rule; adopted
vt-1        leakage ECO on the first pass's database      13,421 swaps, setup at SS 12.4 to 0.5 ps at sign-off
            with a 5 ps setup margin                      (below the margin at port paths); margin raised to 10 ps
views-1     ``flow/views.sh`` on the first pass's         Liberty compare failed on derates (up to 37 ps); compare
            database                                      now judges the flat timing without derates
signoff-3   sign-off of eco-2 (closed database)           SIGNOFF PASS, 29 checks, setup +7.0 ps, hold +10.4 ps
eco-vt-1    ``make eco-vt`` on eco-2                      13,266 swaps, RVT 96.7%, SLVT 0.3%, 1,389 s
signoff-4   sign-off of eco-vt-1 (``make signoff-vt``)    SIGNOFF FAIL: 30 checks passed, record failed, since
                                                          runs/signoff.csv had no row for the configuration
signoff-5   signoff-4 repeated with ``--record``          SIGNOFF PASS, 30 checks, leakage 0.662 mW
signoff-6   signoff-3 repeated with ``--record``          SIGNOFF PASS, 28 checks
signoff-7   signoff-5's database with ``--release``       SIGNOFF PASS, 31 checks
=========== ============================================ ============================================================

The first ``make signoff-final`` did not start the skew script, because
the shell does not expand a variable inside an assignment's name. It was
run by hand with the same command on the same database and SPEF (SS
46.4 ps, FF 39.7 ps, both within budget), the Makefile was fixed, and the
script then ran inside ``make signoff-vt`` on the recovered database with
the same figures.

The runs after the closure pass (clean-a, the route trials rroute-1 to
rroute-3, clean-b with signoff-10 and signoff-11, the release run
signoff-12 and clean-c with signoff-13 and signoff-14) are listed in the
record of the router rules and release 1.0, section 1.
The runs that removed the last router markers (guard-a with signoff-15
and signoff-16, the route trial rroute-5, clean-d with signoff-17 and
signoff-18, and the release run signoff-19) are listed in the record of
the last router markers and release 1.1, section 1.
The runs of the hand-off timing models and release 1.2 (models-1 to
models-5, probe-1, views-2, check-1, clean-e with signoff-20 and
signoff-21, and the release run signoff-22) are listed in the record of the
hand-off timing models and release 1.2, section 1.
The runs of the spare cells and release 1.3 (spare-1 to spare-8, bad-1,
probe-2, probe-3, eco-bad-1, eco-id-1, clean-f, clean-g, and the sign-off
runs signoff-23 to signoff-31) are listed in the record of the spare cells
and release 1.3, section 1.
The runs of the update mend (bench-1 to bench-3, func-1, the model study of
the first flag mend, the two reviews, the long model runs, rel14-a to
rel14-d, the ECO trials eco-v1 to eco-v11 and eco-w1, the tree trial
tree-1, and the sign-off runs signoff-32 to signoff-35) are listed in the
record of the estimator update mend and its layout, sections 2 and 4. The
runs of the leak of one row per update (bench-4, long-2, long-3, review-3,
func-2, fix2-t1, fix3-t1, rel15-a and the sign-off runs signoff-36 and
signoff-37) are listed there too, in sections 2 and 5. The clean-checkout run
clean-h of commit 758cfd2 (stopped during the handed-over database's
sign-off), its sign-off signoff-38 and the skew probes probe-4 and probe-5 are listed there in sections 2 and 6;
run rel16-a (the views of commit 669288a) with its sign-offs signoff-39
and signoff-40, and the clean-checkout run clean-i of commit 669288a,
in sections 2, 7 and 8. Runs bench-5 and func-3 (the
bench before and with the restart arm probe) are listed in the record of the mutants
and survivors, section 1.
