Run 017: release 1.1, the whole flow from a clean checkout
==========================================================

The RTL of release 1.0 (commit 128e966) and the flow of commit b05d27b,
built with one ``make signoff`` in a fresh worktree of that commit, with an
empty build folder, at the pinned thread counts (eight, and ten for the
detailed router). It ran from 20:29 to 00:25 (3 hours 55 minutes).

Stages
------

Synthesis gave a netlist equal byte for byte to run 012's. The floorplan,
the placement and the tree stage gave databases whose DEF equals that of
the databases that run 016's trial b used and built (run 015's placement,
written in another folder); the database files themselves differ in bytes
that no DEF holds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 1.3
     - 96,002 cells
   * - Floorplan
     - 2.6
     -
   * - Placement
     - 22.6
     -
   * - Tree
     - 13.7
     - setup -13.4 ps and hold +9.5 ps after repair (placement estimate)
   * - Shift hold
     - 3.5
     - +21.3 ps at SS and +9.5 ps at FF after repair, scan inputs at 40 ps of margin
   * - Global route
     - 24.3
     - no congested region; setup -90.1 ps before repair, -8.7 ps (TNS -0.06 ns) after, hold +2.4 ps at FF
   * - Detailed route
     - 91.2
     - 0 violations after seven passes (33,945, 4,776, 3,135, 73, 16, 16, 0) in 88.2 minutes on ten threads, at most 45.6 GB; -20.4 ps of setup and -9.7 ps of hold once extracted
   * - ECO
     - 15.0
     - 179 cells change flavour in the func session (87 faster for setup, 94 slower for hold, some cells both) and 1 in the shift session, no wire changed; setup +12.0 ps, hold +0.1 ps at FF in both modes
   * - Finish
     - 4.2
     - GDS, views and the layout picture
   * - Sign-off command
     - 48.9
     - see below
   * - Project's own scripts
     - 8.3
     - see below

Tree
----

From ``scripts/clock_report`` on the final layout, beside run 014 and
release 1.0 (run 012):

.. list-table::
   :header-rows: 1

   * - Final layout
     - Run 012
     - Run 014
     - Run 017
   * - Tree buffers
     - 2,970
     - 983
     - 1,015 (934 BUFx16f, 81 BUFx24)
   * - Delay cells
     - 328 (243 BUFx12f)
     - 149
     - 93 (61 HB cells; no BUFx12f)
   * - Hold buffers
     - 7,672
     - 5,672
     - 6,284

.. code-block:: text

   unit   cell                      x um    y um from pin um depth registers leaf gates buffers macros
   fetch  ICGx4DC_ASAP7_75t_R      64.58  158.38       138.2     4      2760         76     257      4
   front  ICGx4DC_ASAP7_75t_R      56.00   74.90        65.7     5      3078         12     160      0
   sort   ICGx4DC_ASAP7_75t_R     135.54   23.38       196.8     3      4205          7     188      0
   back   ICGx4DC_ASAP7_75t_R     217.78   54.16       248.3     3      2756         10     120      1
   out    ICGx4DC_ASAP7_75t_R     186.95  102.76       205.0     2      3222        154     273      5

The picture of the tree is runs/017-clock-tree.png, and the layout
runs/017-final.png.

Hold buffers by endpoint class in the final netlist (``scripts/hold_buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 012
     - Run 014
     - Run 017
   * - Input port
     - 1,534
     - 1,219
     - 944
   * - Macro pin
     - 2,933
     - 612
     - 794
   * - Data input
     - 2,434
     - 3,608
     - 4,051
   * - Scan input
     - 764
     - 232
     - 495
   * - Clock gate enable
     - 7
     - 1
     - 0
   * - Total
     - 7,672
     - 5,672
     - 6,284

Sign-off
--------

``make signoff`` ran the sign-off command, which ended ``SIGNOFF FAIL`` on
eight rows of the pending list that run 014 had left (equiv, gatesim, rtl,
power, ir, slack, clocks, electrical): under each, every item of the check
passed, and the only failing item was the row itself (``nothing fails under
the pending row ...: remove the row``). Nothing else failed: 19 checks
passed, and lock (nothing to compare beside that worktree), frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The rows were
removed in commit 40b7403, with the run's record as runs/signoff.csv, and
the release run (below) judged the same layout.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Mean gclk arrival
   * - func SS
     - +11.7 ps
     - +8.1 ps
     - 414.3 ps
   * - func TT
     - +108.5 ps
     - +6.8 ps
     - 313.3 ps
   * - func FF
     - +158.9 ps
     - +0.07 ps
     - 258.1 ps
   * - shift SS
     - +7,539 ps
     - +7.9 ps
     -
   * - shift TT
     - +7,632 ps
     - +5.9 ps
     -
   * - shift FF
     - +7,688 ps
     - +0.07 ps
     -

.. code-block:: text

   setup/func/SS   0.011706 ns  pa_ready to reuse.queue.queue_entry[217]$_DFFE_PP_/D
   hold/func/SS    0.008067 ns  pa_release to reuse.slot.release_seen$_SDFF_PN0_/D
   hold/func/FF    7.3e-05 ns   reuse.slot.word_left[1]$_SDFF_PN0_/QN to reuse.slot.release_pending[0]$_SDFF_PN0_/D
   hold/shift/SS   0.00789 ns   scan_in[8] to decode.unpack_type[12][1]$_SDFF_PN0_/SI
   hold/shift/FF   7.3e-05 ns   (the same path as func at FF)
   port_skew/func/SS/gclk  0.028241 ns (at most 0.044445), reuse.slot.accept_seen$_SDFF_PN0_/CLK at 0.4425, mean 0.4143
   port_skew/func/TT/gclk  0.024862 ns, fetch.capture_data[137]$_DFFE_PP_/CLK at 0.3382, mean 0.3133
   port_skew/func/FF/gclk  0.023162 ns, fetch.capture_data[137]$_DFFE_PP_/CLK at 0.2813, mean 0.2581
   slew/func/TT    56.228 ps (at most 60), reuse.list.queue_entry[234]$_DFFE_PP_/CLK; 0 of 16628 pins over
   ir  drop/VDD 1.9726 % (at most 2.4), 13.8 mV at clock_sharp_3; drop/VSS 1.637 %, 11.5 mV at reuse.queue.g_spill[1].spill.macro
   electrical  slew 0 pins over at every mode and corner, worst 0.2842 ns of 0.32 at FF
   routing 0 of 104153 signal nets open, 0 shorts, 0 violations
   rtl 561 of 561 outputs and 16837 of 16840 registers' next states proved equal to the RTL, 0 differences in 64 random runs of 20000 cycles

The unit gates' enables meet with +245.1 to +348.5 ps at SS (out gate
first), from sign-off's slack list at each gate's ENA pin.

The project's own scripts: the IR maps, the power reports, the scan shift
(16 chains, 16,620 flops), the SLVT share (4.8% against 32%), the clock
gate check (no register with other gates or port than the placed design's)
and the clock tree picture passed; the clock report failed on its limit of
60 delay cells (93).

Power, from ``make power-reports`` on the final netlist and SPEF at TT
(every figure an estimate, since the macro figures rest on the
typical-only SRAM views):

.. code-block:: text

   run       bench  window (ns)       clock tree   registers       logic   std cells      macros  of full load  limit
   workload  PASS   590 to 3324        14.752 mW   22.255 mW   17.285 mW   54.293 mW   31.659 mW        100.0%
   quarter   PASS   363 to 3549         6.746 mW    7.606 mW    5.462 mW   19.813 mW   28.165 mW         36.5%    40%
   idle      PASS   156 to 3712         0.475 mW    0.181 mW    0.183 mW    0.839 mW    1.289 mW          1.5%    15%

   Clock tree above the leaf gates at quarter load (for information)
                                            cells       power  of full load
   unit gates                                   5    0.035 mW          0.1%
   leaf gates                                 269    0.176 mW          0.3%
   clock buffers                              255    3.172 mW          5.8%
   flops clocked above the leaf gates        1145    1.384 mW          2.5%
   total                                     1674    4.767 mW          8.8%

The clock tree takes 14.752 mW at full load against run 012's 20.464 mW,
27.9% less. Static IR drop (``scripts/ir_maps``, maps in
runs/017-ir-VDD.png and runs/017-ir-VSS.png, estimates as above):

.. code-block:: text

   rail       pins  bumps  worst drop  of supply  limit at 1.25x  limit  place
   VDD      942074      7    13.81 mV      1.97%   2.4%    2.47%     3%  clock_sharp_3 (237.0, 187.7) um
   VSS      942074      8    11.46 mV      1.64%   2.4%    2.05%     3%  reuse.queue.g_spill[1].spill.macro (270.8, 104.3) um

Release run
-----------

``signoff run signoff/grunion_vru.toml -j 8 --release --out
build/signoff_release/grunion_vru`` in the main checkout at commit 40b7403,
with its build folder linked to run 017's, judged the final layout again
under the release bars, with run 014's pending rows removed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 946 s
   PASS  clocks       16 of 16 items passed, 1680 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  routing      6 of 6 items passed, 2307 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS grunion_vru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 46 minutes beside the hand-off scripts and CI.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` on the same layout, in the
main checkout with its build folder linked to run 017's, passed. Flat
timing of each mode and corner equals sign-off's to 0.0 ps; every model
arc reads 0.0 to 0.1 ps worse than flat timing of the same arc.

.. code-block:: text

   func SS setup, worst                    11.7      11.7     0.0   2.0  ok
   func FF hold, worst                      0.1       0.1    -0.0   2.0  ok
   model func SS setup, inputs             11.7      11.7    -0.0   2.0  ok
   model func SS hold, outputs            108.4     108.4    -0.1   2.0  ok
   model func FF hold, inputs               2.9       2.9    -0.1   2.0  ok
   model shift FF hold, inputs              6.1       6.1    -0.0   2.0  ok
   handoff_check: PASS
