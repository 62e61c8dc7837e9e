Run 006: the frozen RTL through detailed routing
================================================

The frozen RTL (commit 8451cb2) taken through synthesis, floorplan,
placement, clock tree, global route and detailed routing with eight
threads. Synthesis ran with ``flow/synth.tcl`` of commit 8639806 and the
stages up to the tree with the scripts of commit 956f345, under
``make cts THREADS=8``. The global route and detailed route then ran from
the tree's database with ``flow/global_route.tcl`` and ``flow/route.tcl`` of
commit 5f96957, started by hand with the environment that ``flow/flow.mk``
gives them (``THREADS=8 ROUTE_THREADS=8``), so that the synthesis fix of
commit ef8ab4a did not start the run again from synthesis. The global stage
first ran as part of the combined route script of 956f345, which was stopped
once it had written ``5_1_global.odb``; the two scripts of 5f96957 are that
script cut in two.

The placement picture of this run equals that of the CI placement of the
same commit and is not repeated; see run 005 for the layout.

What this run changed
---------------------

- Synthesis leaves flops whose enable follows a ready input off the
  inferred leaf clock gates, where run 005's worst paths ended. The
  selection of commit 8639806 combined its three inputs wrongly and kept
  only the cone of ``m_axi_arready`` (372 flops), so the gates on
  ``vd_ready`` and ``pa_ready`` stayed, and they are again the worst setup
  paths of this run. Commit ef8ab4a corrects it: 1,723 flops stay off the
  gates, synthesis gives 98,127 cells, and the CI placement of that commit
  meets setup with ideal clocks (worst slack +4.0 ps, 95,657 cells,
  48.26%). Only that placement has run with the fix.
- A buffer beside each unit gate drives the gate's enable.
- Global route keeps M2 and M3 at 0.50 and 0.35 in reserve (commit
  5386ba4).
- The detailed router was given ``DR_END_ITER=1`` so as to stop after its
  first pass. The router reads that as the number of its last pass and ran
  a second one, so the routed database has two passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Cells
   * - Synthesis
     -
     -
     -
     - 96,076
   * - Placement, ideal clocks
     - -17.2
     - -0.36
     - not timed at FF
     - 93,696 (48.08%)
   * - Tree built, before repair
     - -295.0
     - -65.3
     - -98.9
     -
   * - After the tree's repair
     - -80.0
     - -21.8
     - -88.3
     - 9,109 hold buffers added
   * - Global route
     - -128.1
     - -60.9
     - -72.1
     -
   * - Global route, repaired
     - -80.9
     - -25.0
     - -5.8
     - 2,586 hold buffers added
   * - Detailed route (two passes), extracted
     - -66.9
     - -9.2
     - -11.2
     - 26,491 um2 with macros, 52%

The tree's repair works on the worst path only; it took the worst one,
``vd_ready`` to a leaf gate's enable, from -295 to -78 ps in 62 moves.
Hold repair at global route took 70 minutes, most of it on scan inputs
between flops of different subtrees (``reuse.list.candidate_data[451]/SI``
stayed at -55 ps for 3,000 of its 3,400 iterations).

Worst setup paths after the tree's repair (``reports/cts_setup.rpt``):

.. code-block:: text

   -80.0 vd_ready -> _161803_/ENA (leaf gate)
   -76.1 pa_ready -> _161798_/ENA (leaf gate)
   -75.8 reuse.list.completed[1] -> _161773_/ENA (leaf gate)
   -75.1 vd_ready -> _161634_/ENA (leaf gate)
   -74.7 _161836_ -> _161776_/ENA (leaf gate)
   -68.5 command_queue.read_pointer[0] -> _161622_/ENA (leaf gate)

Worst hold paths after the tree's repair (``reports/cts_hold.rpt``), before
the repair at global route took them to -5.8 ps:

.. code-block:: text

   -88.3 rob.queue_data[0][210] -> reuse.slot.accepted_unreleased[3]/SI
   -61.7 rob.buffer_data[0][176] -> reuse.list.candidate_data[451]/SI
   -58.1 reuse.entry_data[130] -> reuse.queue.g_spill[2].spill.macro

Clock tree
----------

``scripts/clock_report`` on ``4_cts.odb``:

.. code-block:: text

   unit   cell                      x um    y um from pin um depth registers leaf gates buffers macros
   fetch  ICGx4DC_ASAP7_75t_R       4.48   83.54         5.6     5      2771         41     510      4
   front  ICGx4DC_ASAP7_75t_R       4.48   84.08         5.0    11      3080         12     412      0
   sort   ICGx4DC_ASAP7_75t_R       4.48   84.62         4.5    10      4205          7     627      0
   back   ICGx4DC_ASAP7_75t_R       4.48   85.16         4.9     9      2756         10     408      1
   out    ICGx4DC_ASAP7_75t_R       4.48   85.70         5.5     3      3217        157    1083      5
   gclk drives 16094 registers, 65 of them outside the unit gates

From ``reports/cts_tree_final.rpt``:

.. code-block:: text

   latency gclk ss registers 16094 mean 573.9 min 474.1 max 645.8 ps
   port registers gclk ss count 1845 from mean -12.4 to +23.4 ps
   latency gclk ff registers 16094 mean 340.3 min 284.8 max 401.7 ps
   port registers gclk ff count 1845 from mean -15.7 to +30.8 ps
   port registers hclk ss count 475 from mean -5.9 to +9.8 ps
   port registers hclk ff count 475 from mean -5.5 to +12.3 ps
   clock pin slew worst 55.1 ps (ss)

The port registers of gclk miss the 30 ps band at FF by 0.8 ps: the
balancing steps of ``flow/cts.tcl`` measure at SS only. Every macro lies
within 16 ps of its unit's mean at SS.

After the tree, the inputs of two of the buffers beside the unit gates
carried 425 and 433 ps of slew against the 320 ps limit: the wire from the
enable logic to the gates at the root is long, and the repairs at global
route work on it.

Global route
------------

No overflow, 23.0% of the capacity used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              718681        309571           43.07%
   M3             1224457        457615           37.37%
   M4             1130626        330197           29.20%
   M5             1364265        174711           12.81%
   M6             1124394        236804           21.06%
   M7             1144961         33502            2.93%
   Total wire length 1,095,048 um, 111,485 nets

Detailed route
--------------

The first pass took 57.6 minutes on eight threads, with 39.5 GB at its peak,
and left 35,182 violations (run 005: 41,016):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    287      0    263      0     34      0      2      0
   EOL                  0   1874      0    230      0    179      0     23      0      5      0      0
   Metal Spacing      397    742      0   1594      0    515      0    126      0     29      0      0
   Recheck             26   6261      0   3803      0    950      0    204      0     48      0      3
   Short                0   2235     59    440     12    421     33    179     10     85      5      1
   eolKeepOut           0  12180      0    859      0    883      0    164      0     21      0      0

M2's end-of-line keep-outs fell from 14,514 to 12,180 and its shorts from
3,619 to 2,235. Wire length after the pass was 904,034 um with 1,243,302
vias, 690,268 of them from M2 to M3.

The second pass took 80 minutes, with 43.1 GB at its peak, and left 5,498
violations:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0    102      0     38      0      6      0
   EOL                  0    428     52      0     43      0      2      0      5
   Metal Spacing      219    107    597      0     43      0     10      0      6
   Recheck             17    478    298      0     31      0      0      0      0
   Short                0    195    119      0     46      0      6      0      7
   eolKeepOut           0   2220    192      0    198      0     15      0     18

Timing on the routed database with its extracted parasitics (``flow/route.tcl``,
one SPEF for both corners) was -66.9 ps of setup at SS (TNS -9.2 ns) and
-11.2 ps of hold at FF (TNS -0.36 ns).


Finish
------

``flow/finish.tcl`` first stopped at filler placement (DPL-0050, no RVT
filler beside the RVT clock gates); commit 0f58f99 gives it fillers of all
three flavours, and the stage then filled the rows, wrote the database,
DEF, netlist and GDS, extracted the parasitics and reported timing. Its
hand-off view step then stopped, since the per-corner session ended with a
``return`` outside a procedure; the views and the picture were written
afterwards by the same script with ``FINISH_VIEWS_ONLY=1`` (commit below),
on the same database. The ECO stage was not run: ``5_route.odb`` and its
SPEF were copied to ``5_eco.odb`` and ``5_eco.spef``, which is what the stage
does when the misses lie beyond its reach.

Timing of the final database in the flow's own session, both corners from
one SPEF (``reports/finish_slack.rpt``):

.. code-block:: text

   extracted, func: ss setup worst slack -66.9 ps, total negative slack -7936.9 ps
   extracted, func: ff hold worst slack -12.9 ps, total negative slack -463.6 ps

The final database holds 115,194 standard cells (``scripts/vt_share``:
96.6% LVT, 3.2% SLVT, 0.2% RVT) and the ten macros.

.. image:: 006-final.png

Own checks on the final netlist
-------------------------------

- ``scripts/scan_shift`` on ``6_final.v``: all 16 chains pass, 16,627 flops,
  1,329 cycles (15 gclk chains of 1,072 or 1,073 flops, one hclk chain of
  537).
- ``scripts/vt_share`` on ``6_final.odb``: SLVT 3.2% against 32%.
- ``scripts/clock_report`` on ``6_final.odb``: unchanged from the tree, the
  five unit gates 4.5 to 5.6 um from the gclk pin.
- ``scripts/power_share`` on ``6_final.v`` with ``6_final.spef``: failed. The
  three gate-level bench runs finished and no macro enable was asserted in
  the idle run, but each power session of ``sta`` stopped with
  ``Error: stoll`` before its first report, so there is no share of full
  load. The same netlist and SPEF read cleanly into ``sta`` on their own,
  which points at the activity file's reading; not yet resolved.

Whole sign-off run
------------------

``signoff run signoff/grunion_vru.toml -j 12 --record`` on ``6_final.odb``,
``6_final.gds`` and ``1_synth.v`` of this run, started at 02:47 on the
same machine. After 70 minutes clocks, sdc, constrained and exceptions
ended, all passing; routing, goals, faults, record and levels were still
running or waiting when the working session ended. The run therefore has
no verdict, wrote no ``runs/signoff.csv``, and ``scripts/ir_maps``, which
reads its ``report.json``, was not run. Results of the checks that ended,
in the order they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2
   PASS  size         2 of 2
   PASS  design       14 of 14
   OPEN  structure    4 of 6    28 constant outputs and 11 unread inputs not listed under [[allow]]
   PASS  bench        16 of 16
   FAIL  antenna      0 of 1    only the pending row failed: the kit has no antenna rules
   FAIL  placement    4 of 5    only the pending row failed
   PASS  coverage     3 of 3
   FAIL  equiv        6 of 7    only the pending row failed
   OPEN  crossings    2 of 3    9,174 crossings with no [[crossing]] entry
   PASS  mutants      2 of 2
   FAIL  gatesim      24 of 25  only the pending row failed
   FAIL  power        4 of 5    only the pending row failed
   OPEN  drc          3 of 14   96 markers over 11 rules
   OPEN  lvs          6 of 7    211 shorts, VDD to VSS among them
   FAIL  grid         7 of 8    only the pending row failed
   OPEN  rtl          4 of 6    7,446 registers' next states and 529 macro inputs differ
   OPEN  electrical   7 of 13   67 pins over 320 ps of slew at SS, worst 417 ps
   FAIL  parasitics   3 of 4    only the pending row failed
   OPEN  slack        35 of 42  setup -61.3 ps (func, SS); hold -12.9 ps (func, FF), -42.0 ps (shift, SS)
   FAIL  corners      11 of 12  only the pending row failed
   OPEN  ir           0 of 2    3.07% on VDD, 2.63% on VSS, against 2.4%
   FAIL  macros       15 of 16  only the pending row failed
   FAIL  constrained  19 of 20  only the pending row failed
   FAIL  exceptions   3 of 4    only the pending row failed
   FAIL  clocks       16 of 17  only the pending row failed
   FAIL  sdc          21 of 22  only the pending row failed

A check marked FAIL with only its pending row failing passed on this
layout; those rows (antenna, placement, equiv, gatesim, power, grid,
parasitics, corners, macros, constrained, exceptions, clocks, sdc) are taken
out of ``signoff/pending``.

Worst setup paths (``timing/func/SS/setup.rpt``):

.. code-block:: text

   -61.3 vd_ready -> reuse.list.queue_entry[282]/D
   -60.9 vd_ready -> reuse.list.queue_entry[283]/D
   -60.0 vd_ready -> reuse.list.queue_entry[273]/D

Worst hold paths (``timing/func/FF/hold.rpt``):

.. code-block:: text

   -12.9 reuse.list.row[374] -> reuse.list.g_list[1].list.macro (wd_in[118])
    -9.2 reuse.list.row[363] -> reuse.list.g_list[0].list.macro
    -9.0 reuse.list.row[492] -> vd_count[2]

The worst static drop lies at the north-east corner of the core, by the
list macros (VDD, 21.5 mV at the clock trim buffer beside a list macro) and
on the east edge by a spill macro (VSS, 18.4 mV). The power and drop
figures rest on the typical-only SRAM views and are estimates.
