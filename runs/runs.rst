Runs
====

One row a run that decided something. Times are at the SS corner with the
functional constraints, ideal clocks until a tree exists, and estimated wire
RC before routing. Figures that rest on the typical-only SRAM views are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - snapshot before 171054a
     - synthesis
     - -137 (unplaced estimate)
     - -0.29
     - -14.5
     - n/a
     - n/a
     - 11,525
     - 001-trial-synthesis.rst
   * - 002
     - snapshot before 171054a
     - placement
     - -267
     - -361.6
     - +16.6
     - not run
     - not run
     - 13,358
     - 002-first-placement.rst
   * - 003
     - 924dab0
     - placement
     - -120
     - -8.4
     - +16.0
     - not run
     - not run
     - 12,856
     - 003-placement.rst
   * - 004
     - 924dab0
     - clock tree, trial global route
     - -305 (tree, before repair)
     - -587.5
     - -70.9 (FF)
     - 553 (5 iterations)
     - not run
     - 12,856 (placed)
     - 004-clock-tree-trial.rst
   * - 005
     - cebcb28
     - detailed route, first pass (stopped)
     - -93.3 (global route, repaired)
     - -12.8
     - +3.6 (FF)
     - 0
     - 41,016 router violations after the first pass
     - 13,427 (placed)
     - 005-first-route.rst
   * - 006
     - 8451cb2 (synthesis script of 8639806)
     - detailed route, two passes
     - -66.9 (routed, extracted)
     - -9.2
     - -11.2 (FF)
     - 0
     - 5,498 router violations after the second pass; sign-off DRC 96 markers
     - 13,507 (placed)
     - 006-route.rst
   * - 007
     - 8451cb2 (synthesis of 0a5e327; trial constraints)
     - global route
     - -48.7 (global route, repaired)
     - -20.6
     - +6.8 (FF)
     - 0
     - not run
     - 13,695 (placed)
     - 007-global-route.rst
   * - 008
     - 8451cb2 (flow of 0a5e327 and 0a568b3)
     - global route
     - -61.4 (global route, repaired)
     - -36.8
     - -0.5 (FF)
     - 0
     - not run
     - 13,706 (placed)
     - 008-global-route.rst
   * - 009 trials
     - 8451cb2 (run 008's placement)
     - clock tree, no repair
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - 13,706 (placed)
     - 009-tree-trials.rst
   * - 009
     - 128e966 (flow of db6c114, ecf591a and 300b55d)
     - global route; first pass of detailed route
     - -105.2 (global route, repaired)
     - -17.4
     - -11.3 (FF)
     - 0
     - 33,249 router violations after the first pass
     - 13,637 (placed)
     - 009-global-route.rst
   * - 010
     - 128e966 (flow of 48befc3)
     - final layout without the ECO; whole sign-off run
     - -50.7 (sign-off); -26.0 (routed, extracted); -4.8 (global route, repaired)
     - -0.29
     - -5.0 (FF)
     - 0
     - 0 router violations after eight passes; sign-off DRC and LVS pass
     - 13,637 (placed)
     - 010-route.rst
   * - 011
     - 128e966 (flow of cc9b8c2, ECO of 68ae011)
     - ECO repair on the routed database; stopped before the ECO's route
     - -27.5 (routed, extracted); -8.0 (global route, repaired)
     - -0.10
     - -7.0 (FF, routed)
     - 0
     - 0 router violations after seven passes
     - 13,637 (placed)
     - 011-route.rst
   * - 012
     - 128e966 (flow of 75e3f20, clean checkout)
     - final layout; whole sign-off run, SIGNOFF PASS
     - +2.5 (sign-off); -21.9 (routed, extracted); -8.0 (global route, repaired)
     - 0
     - +0.7 (FF)
     - 0
     - 0 router violations after seven passes; sign-off DRC and LVS pass
     - 13,637 (placed)
     - 012-final.rst
   * - 013
     - 128e966 (flow of a190bbb to 7f30fe5)
     - tree trials on run 012's placement, then six tree stages of the release build, stopped at the tree or at global route
     - -307 (f7, tree before repair); -10.2 to -14.6 (tree stages after repair)
     - -29.4 (f7, before repair)
     - -144 (f7, FF, before repair)
     - not run
     - not run
     - 13,637 (placed)
     - 013-tree-trials.rst
   * - 014
     - 128e966 (flow of 7a1a8d2, clean checkout)
     - final layout; whole sign-off run, SIGNOFF FAIL (equiv, gatesim, rtl, electrical, clocks, slack; power and ir not run)
     - +10.2 (sign-off); -13.0 (routed, extracted); -17.6 (global route, repaired)
     - 0
     - -3.9 (FF, shift); +0.55 (FF, func)
     - 0
     - 0 router violations after eight passes; sign-off DRC and LVS pass
     - 14,457 (final cells)
     - 014-final.rst
   * - 015
     - 128e966 (flow of 7861ee1, run 012's placement)
     - tree and global route with the fixed always-on step and the electrical repair after setup repair
     - -4.7 (global route, repaired); -12.9 (tree, after repair)
     - -0.02 (global route, repaired)
     - +2.7 (FF, global route, repaired)
     - 0
     - not run
     - 13,637 (placed)
     - 013-tree-trials.rst
   * - 016
     - 128e966 (flow of 17fb311 and b05d27b, run 015's placement)
     - two tree stages, each through global route: leaf nets judged by distance, trims ahead of the leaf buffer
     - -8.7 (global route, repaired, flow of b05d27b); -5.2 (17fb311)
     - -0.06 (b05d27b); -0.02 (17fb311)
     - +2.4 (FF, global route, repaired, b05d27b); -0.8 (17fb311)
     - 0
     - not run
     - 13,637 (placed)
     - 016-tree-trials.rst
   * - 017
     - 128e966 (flow of b05d27b, clean checkout)
     - final layout; make signoff from an empty build folder, then signoff run --release on the same layout: release 1.1
     - +11.7 (sign-off); -20.4 (routed, extracted); -8.7 (global route, repaired)
     - 0
     - +0.07 (FF, func and shift)
     - 0
     - 0 router violations after seven passes; sign-off DRC and LVS pass
     - 14,489 (final cells)
     - 017-final.rst
   * - 018
     - 24b2061 (clean checkout; sign-off at f8ff961 on the same layout, ECO and finish run again at 7ab35de)
     - final layout; SIGNOFF OPEN on the clock pin slew at TT (63.6 ps against 60); not released
     - +5.3 (sign-off); -20.8 (routed, extracted); -12.7 (global route, repaired)
     - 0
     - +0.7 (FF)
     - 0
     - 0 router violations after eight passes; sign-off DRC and LVS pass
     - 14,550 (final cells)
     - 018-resets.rst
   * - 019
     - c136a8a (flow of b447b37)
     - global route; stopped there, since the RTL changed (design review DR-35)
     - -18.2 (global route, repaired)
     - -0.31
     - -6.6 (FF, global route)
     - 0
     - n/a
     - n/a
     - 020-resets.rst
   * - 020
     - f9f3ff6 (flow of b447b37; sign-off at 0929a74 on the same layout)
     - final layout; SIGNOFF FAIL (slack, clocks and electrical); not released
     - -86.5 (sign-off); -86.5 (routed, extracted); -73.6 (global route, repaired)
     - -0.71 (sign-off)
     - -0.3 (FF)
     - 0
     - 0 router violations after seven passes; sign-off DRC and LVS pass
     - 14,673 (final cells)
     - 020-resets.rst
   * - 021
     - f9f3ff6 (flow of 2afca99, clean checkout)
     - final layout; SIGNOFF FAIL (slack and electrical open, clocks failed on its stale pending row alone); not released
     - +7.0 (sign-off); -68.7 (reworked, routed again, extracted); -73.6 (global route, repaired)
     - 0
     - -2.6 (FF)
     - 0
     - 0 router violations after eight passes of the second route; sign-off DRC and LVS pass
     - 14,670 (final cells)
     - 021-rework.rst
   * - 022
     - f9f3ff6 (flow of 8fc7d84, clean checkout)
     - final database (finish stage: setup +10.2 ps at SS, hold +4.0 ps at FF, func, extracted); sign-off not run when recorded
     - -56.7 (reworked, routed again, extracted); -86.5 (first route, extracted); -73.6 (global route, repaired)
     - -1.72 (reworked, routed again, extracted)
     - -10.4 (FF, reworked, routed again, extracted)
     - 0
     - 0 router violations after seven passes of the second route
     - n/a
     - 022-rework.rst
