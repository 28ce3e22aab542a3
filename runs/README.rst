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
========= ========== ========== ======= ======== ======= ======== ===== ======= ==========

Run place-3 repeated place-2 with the ABC delay target lowered from 1,000
to 750 ps, at 4 threads, and was not kept. Runs place-2 and place-4 were
made at 4 threads. The cell counts are those of synthesis, buffers
included; the floorplan stage removes ABC's buffers before placement.

2. Records
==========

The runs that decided something are recorded on their own pages: sizing
(synth-1 and the lane count), placed timing and the pipelining (place-1 to
place-4), mutants and survivors, and the long model runs.
