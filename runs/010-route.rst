Run 010: SLVT in the tree's setup repair, to the final layout and sign-off
==========================================================================

The RTL of commit 128e966 and the flow of commit 48befc3, built from a clean
checkout (``make BUILD=build/r010 THREADS=8 global-route``, then
``make BUILD=build/r010 THREADS=8 ROUTE_THREADS=12 finish``); the second ECO
attempt ran the script of commit 5a13f4e. Synthesis and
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
SS after the tree, where run 009 had -20.9 to +33.0 ps. The flow's report
gives the range only. On the final layout sign-off's clocks check, which
allows 44.4 ps (5% of the period), found ``fetch.capture_valid`` 49.3 ps
after the mean and two other registers over.

Macros
------

The balancing moved each macro towards 25 ps ahead of its unit's mean at
the time it ran (one buffer added at list macro 0, one to three taken out
at spill macro 2, the descriptor RAM and reorder-buffer banks 0 and 2, the
rest left within tolerance). At the end of the stage six macros lie 21 to
29 ps ahead of their units' means, three 8 to 11 ps ahead, and spill macro
1 4.5 ps behind. The arrivals moved in the steps after the balancing,
which this run did not break down further.

Detailed route
--------------

The router ran to the end in one run on twelve threads
(``ROUTE_THREADS=12``), with the machine given to it alone, and left no
violation after eight passes, in 59 minutes and at most 46.6 GB:

.. code-block:: text

   pass   violations   elapsed
      0       33,112     15:54
      1        4,494     23:02
      2        3,049     12:01
      3           63      5:37
      4           11      1:17
      5            6      0:15
      6            6      0:01
      7            0      1:12
   [INFO DRT-0267] cpu time = 10:37:29, elapsed time = 00:59:25, memory = 42137.93 (MB), peak = 46617.09 (MB)
   [INFO ANT-0002] Found 0 net violations.

The first pass left the same classes as run 009's (12,531 end-of-line
keep-outs on M2 of 33,112). The second pass left 4,494, 1,914 of them M2
keep-outs, and the count kept falling, so the router's input needed no
change. Run 009's first pass had taken 76 minutes on eight threads; run 006
stopped after its second pass at 5,498 violations.

After extraction the routed design missed setup by 26.0 ps (TNS -0.12 ns)
and hold by 5.0 ps (TNS -30.0 ps):

.. code-block:: text

   detailed route, extracted: ss setup worst slack -26.0 ps, total negative slack -118.9 ps
   detailed route, extracted: ff hold worst slack -5.0 ps, total negative slack -30.0 ps

ECO
---

The first ECO, with commit 48befc3's script, repaired setup to +0.4 ps
with 55 swaps to SLVT and hold to +5.0 ps with 254 buffers, found no pin
over its slew limit, and removed the wires of 397 touched nets. Its
incremental route then stopped in its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1936.
   [INFO DRT-0199]   Number of violations = 1137.
   [ERROR DRT-1231] Pin beat_data\[50\]$_DFFE_PP_/SE does not have access point
   Error: 5_eco.tcl, 132 DRT-1231

The pin is the scan enable of a reorder-buffer flop that the repair had
neither moved nor connected anew, and it had a preferred access point in
the routed database. Commit 5a13f4e runs pin access before the ECO's
route, routes afresh every net with a pin left without a preferred access
point, and repeats the route, at most three times, for a pin that the
router still names. The second ECO, with that script, found every pin
with an access point after pin access (``#stdCellPinNoAp = 0``), and each
of its three routes stopped in the third pass at other untouched flops:

.. code-block:: text

   attempt 1   1,936 and 1,137 violations   beat_data\[50\]$_DFFE_PP_/SE
   attempt 2   3,083 and 2,275              rob.queue_data\[1\]\[234\]$_DFFE_PP_/SE
                                            reuse.sort.g_stage\[0\].key_out\[387\]$_DFFE_PP_/D
   attempt 3   4,226 and 3,405              command_queue.entry\[2\]\[17\]$_DFFE_PP_/D
   Error: 5_eco.tcl, 185 eco: detailed route failed on attempt 3: DRT-1231

So the pins lose their access points inside the router's incremental
passes, not in pin access, and routing their nets afresh only moves the
stop to other pins. Each attempt took 35 to 40 minutes, longer than the route
stage's passes, because the ECO session also held both corners' parasitics
and ran 2 to 3 GB into swap. Commit 38e2592 therefore routes the ECO in a
session of its own without parasitics and, when the incremental route stops
this way, routes every signal net again from its guides, as a whole
detailed route of this design completes without this error; setup and hold
repair keep 10 ps of margin for such a reroute. It has not yet run.

Finish without the ECO
----------------------

To judge the routed layout in a whole sign-off run, the routed database
was copied by hand to the ECO's output (``5_route.odb`` to ``5_eco.odb``)
and ``make finish`` run on it. The final layout of this run therefore
carries the routed design's -26.0 ps of setup and -5.0 ps of hold.

Whole sign-off run
------------------

``make BUILD=build/r010 THREADS=12 ROUTE_THREADS=12 signoff`` found every
stage up to date and ran the sign-off command on the final layout
(``signoff run signoff/grunion_vru.toml -j 12 --record``, 40 minutes), then
the IR maps, the power reports, the scan shift, the SLVT share and the clock
report. The command ended:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 350 s
           fail pending/*: nothing fails under the pending row grunion_vru:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 624 s
           fail pending/*: nothing fails under the pending row grunion_vru:drc: remove the row
   FAIL  electrical   13 of 14 items passed, 894 s
   OPEN  slack        39 of 42 items passed, 896 s
           fail setup/func/SS: -0.050734 ns (at least 0), m_axi_rdata[26] to fetch.capture_data[26]$_DFFE_PP_/D; 40 of 35316 endpoints miss, by 0.2875 ns in all
           fail hold/func/FF: -0.005012 ns (at least 0), reuse.entry_data[50]$_SDFFCE_PP0P_/QN to reuse.queue.g_spill[0].spill.macro/wd_in[50]; 19 of 35296 endpoints miss, by 0.03001 ns in all
           fail hold/shift/FF: -0.005012 ns (at least 0), (the same path)
   FAIL  rtl          7 of 8 items passed, 1059 s
   FAIL  clocks       15 of 16 items passed, 1734 s
           fail port_skew/func/SS/gclk: 0.049294 ns (at most 0.044445), fetch.capture_valid$_SDFF_PN0_/CLK at 0.5668, mean 0.5175; 3 of 1670 port registers over
   FAIL  ir           2 of 3 items passed, 1827 s
   FAIL  routing      6 of 7 items passed, 2407 s
   SIGNOFF FAIL grunion_vru (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, clocks, electrical; open: slack

Routing, DRC, LVS, IR, electrical and the RTL proof failed only on their
pending rows from run 006, under which nothing failed any more: the router
left no violation, DRC finds no marker beyond the 15 rules that stock
blocks break (on 116 of the die's 580 windows, which the deck samples), LVS
finds every pin on its net, the static drop is 2.10% on VDD and 1.66% on
VSS (runs/010-ir.txt), and the final netlist equals the RTL. The misses of
this run are slack and clocks, and ``signoff/pending`` now holds those two
rows and no other row of the command's checks. The command run again on
the same layout with that file (commit e464a89, 39 minutes) ended:

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 773 s
   OPEN  clocks       15 of 16 items passed, 1592 s
   SIGNOFF OPEN grunion_vru (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup at SS misses by 50.7 ps, where the flow's extracted figure was
  -26.0 ps. The worst paths are ``m_axi_rdata`` inputs behind seven hold
  buffers (the R data capture leaves), then reorder-buffer beat registers
  near -26 ps. Sign-off launches the input from a port register's clock
  (``rob.flag_groups[6].group_present[1]``, 558.8 ps late at SS) and
  captures it at 497 ps early, so the 5% OCV on the whole insertion falls on
  the 440 ps input budget; the seven hold buffers take 328 ps of the rest.
  The flow's own timing of the same layout reads this path at -25.5 ps:
  its SDC launches the input from ``reuse.queue.spill_read_pointer[4]`` at
  533.6 ps, 25.2 ps before sign-off's reference, and the rest of the path
  and the capture clock agree to 0.1 ps. So the flow's port budgets sit
  25 ps easier than sign-off's on the inputs, and its repairs stop short of
  them by as much.
- Hold at FF misses by 5.0 ps, in func and in shift, from the list queue's
  entry registers to a spill macro's write data and from list rows to the
  staging row: the ECO's hold repair, which the failed route left out.
- The clocks check holds port registers within 44.4 ps of gclk's mean;
  ``fetch.capture_valid`` lies 49.3 ps after it at SS, with two others over.

The project's own scripts all passed on the final layout: IR maps (both
rails within 3% at 1.25 times full load), power reports (idle 1.9%, quarter
37.2%, no macro enable at idle; runs/010-power.txt), scan shift through all
16 chains (16,620 flops), SLVT 4.7%, and the clock report.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` (``BUILD=build/r010``, two
threads) built the views of the final layout and read each back. Flat STA
of the netlist, SDC and SPEF equals the sign-off run in every mode and
corner to 0.0 ps, and the check fails on one figure of the Liberty models:

.. code-block:: text

   model func SS setup, inputs             -0.2     -50.7    50.5  50.0  FAIL
   model func SS hold, inputs              45.1      30.3    14.8  50.0  ok
   model func FF setup, inputs            190.9     159.5    31.4  50.0  ok
   handoff_check: FAIL, 1 problems

The models fold the block's clock tree into each arc, so the early and late
derates on its 517 ps of insertion at SS no longer split, and the input
setup reads optimistic by about their sum. Run 006's models read 42 ps
better than flat on the inputs; the check stays as it is and the miss
is listed in ``signoff/pending``.

Not run
-------

The ECO on this run's routed database, whose route stopped as above.
