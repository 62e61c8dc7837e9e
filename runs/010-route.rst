Run 010: SLVT in the tree's setup repair, to global route and the detailed router
==================================================================================

The RTL of commit 128e966 and the flow of commit 48befc3, built from a clean
checkout (``make BUILD=build/r010 THREADS=8 global-route``, then
``make BUILD=build/r010 THREADS=8 ROUTE_THREADS=12 finish``). Synthesis and
placement repeat run 009's exactly (placed WNS -112.1 ps, TNS -4.08 ns,
94,334 cells, 48.05%), so the run judges the tree and global route stages
alone.

What this run changed
---------------------

- Setup repair after the tree may swap cells to SLVT (commit 2fdcbb3), as
  setup repair at global route may (commit 836108c). The tree and every
  hold repair stay LVT.
- A port leaf that captures an input is trimmed only to 15 ps before its
  clock's mean (commit 4b3b44c), so that the R data inputs need fewer hold
  buffers.
- Each macro is brought 25 ps ahead of its unit's registers (commit
  011f8e8).

A first attempt of this run stopped in the tree stage, at the second macro
of the macro balancing: the walk down a delay chain asked the macro for a
buffer's output pin (``invalid command name "NULL"``). Commit 48befc3 ends
the walk at a macro's clock pin, and the run was started again from the
placed database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 009
     - Run 010
   * - Tree: mean gclk insertion at SS, delay buffers
     - 588.8 ps, 264
     - 588.4 ps, 264
   * - Port registers of gclk around their mean, SS and FF
     - -20.9 to +33.0, -15.7 to +28.7 ps
     - -31.8 to +33.4, -21.0 to +28.9 ps
   * - After the tree, before repair: setup, hold at FF
     - -207.4, -86.0 ps
     - -207.4, -58.4 ps
   * - After the tree's repair: setup, hold at FF
     - -108.5 ps (TNS -33.4 ns), 0.0 ps
     - -17.9 ps (TNS -1.2 ns), +4.6 ps
   * - Hold buffers after the tree
     - 8,939
     - 7,367
   * - Shift hold after the tree, SS and FF: before, repaired
     - -3.8 and +10.0 ps, +16.3 and +20.1 ps
     - -55.5 and -17.3 ps, +24.7 and +4.6 ps (13 buffers)
   * - Global route: wire length, M2 and M3 use, overflow
     - 1,285,714 um, 54.6% and 43.7%, 0
     - 1,265,671 um, 54.4% and 43.3%, 0
   * - Global route: setup, hold
     - -149.2 ps (TNS -112.9 ns), -13.5 ps
     - -65.8 ps (TNS -11.9 ns), -20.1 ps
   * - Global route, repaired: setup, hold
     - -105.2 ps (TNS -17.4 ns), -11.3 ps
     - -4.8 ps (TNS -0.04 ns), -0.5 ps (TNS -0.8 ps)
   * - Cells and SLVT share at global route
     - not counted
     - 106,028, 4.7% (limit 32%)

The stages took 17 minutes (placement), 9 (tree), 2 (shift hold) and 18
(global route) on eight threads.

Setup repair with SLVT
----------------------

The tree's setup repair swapped 825 cells to SLVT and resized 30 more, and
took the worst path from -207.4 to -17.9 ps, where LVT alone had stopped at
-108.5 ps in run 009. The one-cycle credit update (``batch_credit``), the
worst path of run 009 at 725 ps of logic, was the worst endpoint in some of
the repair's progress lines and then left them:

.. code-block:: text

   Iter | Resized | Inserted |    WNS   |   EnTNS  | Viol | Worst
      0 |       0 |        0 | -207.362 | -53356.0 | 1458 | _162981_/ENA
     10 |       8 |        1 | -121.268 | -48877.1 | 1458 | batch_credit$_SDFF_PN0_/D
    150 |     114 |       18 |  -38.009 | -16566.7 | 1458 | batch_credit$_SDFF_PN0_/D
  final |     855 |       29 |  -17.932 |  -1302.2 |  168 | reuse.sort.g_stage\[0\].key_out\[343\]$_DFFE_PP_/D

At global route the repair swapped 599 more cells and inserted 154
buffers, and the last endpoints left are sort lanes and the reorder
buffer's beat register:

.. code-block:: text

  final | 631 | 154 | -4.818 | -27.3 | 13 | beat_data\[245\]$_DFFE_PP_/D

The SLVT share rose from 3.8% at placement to 4.7% at global route, far
under the 32% limit.

Hold
----

The hold buffers after the tree fell from 8,939 to 7,367, and the worst
hold before repair from -86.0 to -58.4 ps, with the R data capture leaves
at 15 ps before the mean. The hold repair at global route inserted 551
buffers, the first of them on the write data of reorder-buffer bank 1
(-24.1 ps) and on ``fetch.capture_data``, and left -0.5 ps.

Port registers
--------------

The port registers of gclk lie from -31.8 to +33.4 ps around their mean at
SS after the tree, against a band of 30 ps, where run 009 had -20.9 to
+33.0 ps. The flow's report gives the range only, so the registers at
either end are not named here; sign-off's clocks check judges the final
layout.

Macros
------

The balancing moved each macro towards 25 ps ahead of its unit's mean at
the time it ran (one buffer added at list macro 0, one to three taken out
at spill macro 2, the descriptor RAM and reorder-buffer banks 0 and 2, the
rest left within tolerance). At the end of the stage six macros lie 21 to
29 ps ahead of their units' means, three 8 to 11 ps ahead, and spill macro
1 4.5 ps behind. The arrivals moved in the steps after the balancing,
which this run did not break down further.

Not run
-------

The detailed route, the ECO, finish and the sign-off run of this design
are not part of this record yet.
