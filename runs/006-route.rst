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
- ``scripts/power_share`` on ``6_final.v`` with ``6_final.spef``: the first
  attempt failed, since each power session of ``sta`` stopped with
  ``Error: stoll``. The dumps held a 64-bit bench variable with its top bit
  set, which the power tool cannot read, so the script now gives it a copy
  of each dump with the design's variables only (commit 24f27e6). Run
  again, it passes:

  .. code-block:: text

     run       bench  window (ns)       standard cells      macros       total  of full load
     workload  PASS   590 to 3324             60.02 mW    31.66 mW    91.70 mW        100.0%
     quarter   PASS   363 to 3549             21.65 mW    28.16 mW    49.80 mW         36.1%
     idle      PASS   156 to 3712              1.23 mW     1.29 mW     2.52 mW          2.0%
     quarter clock tree above the leaf gates 5.86 mW = 9.8% of full load
     idle macro enables asserted: 0

  These rest on the typical-only SRAM views and are estimates. The
  synthesis of run 006 still gates the flops that follow ``m_axi_arready``
  alone, so the shares must be measured again on a netlist with the
  synthesis of ef8ab4a.

Whole sign-off run
------------------

The first whole run (``-j 12``) had not ended when the working session
did, so it had no verdict. It did show 28 constant outputs and 11 unread
inputs without ``[[allow]]`` entries and 9,174 crossings without
``[[crossing]]`` entries, which were then written (commit 058fee2), and
thirteen pending rows under which nothing failed any more, which were
taken out.

The second run, ``signoff run signoff/grunion_vru.toml -j 8 --record`` on
``6_final.odb``, ``6_final.gds`` and ``1_synth.v`` of this run and the
configuration of commit 058fee2, ran for 104 minutes and ended with::

   SIGNOFF OPEN grunion_vru (not signed off): 21 passed; open: rtl, routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is under a row of ``signoff/pending``. By check:

.. code-block:: text

   PASS  lock 2/2, design 14/14, bench 16/16, coverage 3/3, mutants 2/2, gatesim 24/24,
         size 2/2, equiv 6/6, structure 7/7, crossings 5/5, placement 4/4, macros 15/15,
         grid 7/7, power 4/4, corners 11/11, parasitics 3/3, clocks 16/16, sdc 21/21,
         constrained 19/19, exceptions 3/3, goals 2/2
   OPEN  rtl         4 of 6    7,446 of 16,332 registers' next states and 529 of 1,855 macro inputs differ
   OPEN  routing     4 of 30   26 rule items, 349 shorts; no net open
   OPEN  ir          0 of 2    VDD 3.07% (21.5 mV), VSS 2.63% (18.4 mV), against 2.4%
   OPEN  drc         3 of 14   96 markers over 11 rules (M4 spacing and bends, V4 spacing, M6 spacing)
   OPEN  lvs         6 of 7    211 shorts, VDD to VSS among them
   OPEN  slack       35 of 42  setup func SS -61.3 ps; hold func FF -12.9, func SS -3.3,
                               func TT -1.9, shift SS -42.0, shift TT -26.9, shift FF -20.0 ps
   OPEN  electrical  7 of 13   slew over 320 ps on 67 pins at SS, 63 at TT, 99 at FF (worst 442 ps)
   N/A   antenna (the kit has no antenna rules), frozen, rebuilt, levels, faults, record
         (19 figures written to runs/signoff.csv)

The routing check's rule items follow the router's own count: 2,220
end-of-line keep-outs on M2, 571 spacing items on M3, 428 end-of-line
spacings on M2, 219 spacing items on M1 and 195 shorts on M2 are the
largest.

Worst setup path (``timing/func/SS/setup.rpt``), clock lines shortened:

.. code-block:: text

   Startpoint: vd_ready (input port clocked by gclk)
   Endpoint: reuse.list.queue_entry[282]$_DFFE_PP_
      0.5491 ^ reuse.sort.g_stage[5].key_out[485]$_DFFE_PP_/CLK   (reference: mean arrival)
      0.8691 v input external delay (320 ps)
      1.1571 v place4761/Y (BUFx6f, fanout 41)
      1.3079 v place4760/Y (BUFx2, fanout 20)
      1.3789 v reuse.list.queue_entry[282]$_DFFE_PP_/D            data arrival
      1.2757 ^ _161802_/GCLK (ICGx1, leaf gate)
      1.3649 ^ reuse.list.queue_entry[282]$_DFFE_PP_/CLK         73 ps before the mean
     -0.0613   slack (VIOLATED)

The capture flop sits behind a leaf gate whose enable follows
``vd_ready``, the case that the synthesis of ef8ab4a takes off the gates;
the gate's branch also brings its clock 73 ps ahead of the reference.

Worst hold paths (``timing/func/FF/hold.rpt`` and ``timing/shift/SS/hold.rpt``):

.. code-block:: text

   -12.9 func FF   reuse.list.row[374] -> reuse.list.g_list[1].list.macro (wd_in[118])
   -42.0 shift SS  scan_in[14] -> rob.buffer_data[0][44]/SI

The hold from ``scan_in`` is never repaired by the flow, because the
functional constraints cut the scan inputs and the flow repairs with those.

IR drop from the run's drop files (``scripts/ir_maps``):

.. code-block:: text

   VDD: 907796 pins, worst drop 21.51 mV (3.07% of 0.7 V) at (235.8, 187.7) um
   VSS: 907796 pins, worst drop 18.39 mV (2.63% of 0.7 V) at (270.0, 104.3) um

.. image:: 006-ir-VDD.png

.. image:: 006-ir-VSS.png

On 20 um tiles the drop rises from about 5 to 7 mV under the bumps to the
worst values at the north and east edges, where no bump's pad lies wholly
over the core: most of the drop is across the M8 and M9 mesh. The power and
drop figures rest on the typical-only SRAM views and are estimates.
