Run 020: release 1.2, held count cleared within a reset of both domains
======================================================================

The RTL of commit f9f3ff6 with the flow of b447b37: release 1.1's outline,
floorplan, macros and limits, the tree stage's smaller leaf clusters and
always-on branch buffers, and the ECO's handling of early port subtrees.
``make THREADS=8 global-route`` and then ``make THREADS=8 ROUTE_THREADS=10
finish`` built it in a worktree of f9f3ff6 with an empty build folder, from
15:00 to 20:10 of one day. ``make signoff`` then ran in a clean checkout of
commit 0929a74, whose stages it found up to date.

Run 019
-------

Run 019 built the RTL of commit c136a8a with the same flow through global
routing: 96,262 cells, setup -18.2 ps and hold -6.6 ps at FF after the
global-route repair. A probe on its global-route parasitics put the worst
register clock pin at 69.3 ps at SS. The run stopped there, because the
held completion count of c136a8a was found to count completions that never
happened after resets from a random start state (design review DR-35): a
bench that powers up without an extra ``hrst_n`` pulse failed 100 of 384
runs on that RTL. The mend clears the held count while the completion path
is in reset within an ``hclk`` reset, and came into this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 2
     - 96,291 cells
   * - Placement
     - 15
     - setup -72.2 ps (TNS -1.41 ns) on the placement estimate, utilization 48.17%
   * - Tree
     - 15.9
     - 71 trim buffers on port leaves; 0 clock nets wide or slow after legalization
   * - Global route
     - 28.9
     - setup -64.1 ps before repair, -73.6 ps (TNS -0.88 ns) after it; hold +8.5 ps at FF
   * - Detailed route
     - 94.8
     - 0 violations after seven passes (23,094, 4,039, 2,679, 55, 3, 3, 0) in 87.9 minutes on ten threads, at most 45.0 GB; -86.5 ps of setup and -5.5 ps of hold once extracted
   * - ECO
     - 13.1
     - setup beyond the ECO's reach of -50 ps, so only hold, slew and the port subtrees were repaired: 202 cells change flavour, no wire changed; setup -86.4 ps, hold -0.3 ps at FF
   * - Finish
     - 9.1
     - GDS, views and the layout picture

What the layout meets and misses
--------------------------------

.. image:: 020-final.png

- Clock pin slew at TT. The leaf limits of the tree stage hold every
  register clock pin to 47.1 ps at TT on the routed layout
  (``reuse.entry_data[4]``), against 60 ps, where run 018 reached 63.6 ps.
  The always-on branch buffers keep ``always_on_clock`` from driving every
  group's wire.
- Setup. Sign-off's worst paths run from ``m_axi_rdata`` to the R-channel
  capture registers (``fetch.capture_data``), 30 endpoints and -0.71 ns in
  all. The input budget of 440 ps counts from sign-off's reference
  register, clocked at 441 ps at SS, ``fetch.capture_data[135]`` is clocked
  at 385 ps, and its input runs
  through eight hold buffers of 26 to 63 ps each:

  .. code-block:: text

     0.4400    0.8814 ^ input external delay
     0.0163    0.8977 ^ m_axi_rdata[135] (in)
     0.0456    0.9433 ^ hold16671/Y (BUFx2_ASAP7_75t_L)
     ...
     0.0265    1.3103 ^ hold15535/Y (BUFx2_ASAP7_75t_L)
               1.3106   data arrival time
               1.2241   data required time
              -0.0865   slack (VIOLATED)

  The final layout holds 1,814 hold buffers on input ports (1,533 after
  the tree stage), against 944 in run 017; how they divide among the ports,
  and why this tree needed so many more, was not traced. The ECO changes
  flavours only and does not reach 86 ps, so it left setup alone. Two
  ``vd_data`` outputs miss by up to 11.8 ps, behind the unique-vertex
  list's read pointer, whose output buffers drive 18 to 21 fF of wire to
  the east edge.
- Port register skew. The capture registers spread from about 24 ps before
  to 50.7 ps after the gclk mean at SS (``fetch.capture_data[189]``),
  against sign-off's 44.4 ps (the specification asks 30 ps); 39 of 1,670
  port registers are over at SS. The ECO's balance step reported the late
  ones with no delay chain above them, and slowed the early subtrees of
  ``pa_data`` and the slot-reference queue (56.7 to 47.0 ps).
- Hold. -0.3 ps at FF after the ECO's 201 slower flavours in func.

Sign-off
--------

``make signoff`` in a clean checkout of commit 0929a74, with its build
folder linked to this run's, found every stage up to date and ended:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1210 s
         fail slew/func/FF: 22 pins over; worst _158424_/B 0.3336 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 1215 s
         fail setup/func/SS: -0.086492 ns (at least 0), m_axi_rdata[135] to fetch.capture_data[135]$_DFFE_PP_/D; 30 of 35372 endpoints miss
         fail output_setup/func/SS: -0.011797 ns (at least 0), reuse.list.read_pointer[0]$_SDFFE_PN1P_/QN to vd_data[239]
         fail hold/func/FF: -0.000303 ns (at least 0), reuse.sort.g_stage[4].key_out[511]$_DFFE_PP_/QN to reuse.sort.g_stage[5].key_out[511]$_DFFE_PP_/D
   OPEN  clocks       ...
         fail port_skew/func/SS/gclk: 0.05073 ns (at most 0.044445), fetch.capture_data[189]$_DFFE_PP_/CLK at 0.4598, mean 0.4091; 39 of 1670 port registers over
   SIGNOFF FAIL grunion_vru (not signed off): 25 passed; failed: electrical; open: slack, clocks

The electrical miss was not in the pending list of that commit; it is
listed now. Every other check passed, the bench (16 of 16, latency 22
cycles at worst), gate-level runs from random starts (24 of 24, which run
the bench's power-up cases 2 and 3 on both netlists), mutants (26 of 30
and 17 of 20), coverage, equivalence, DRC, LVS, routing, IR and the lock
among them. The project's own checks: IR maps 1.92% on VDD and 1.70% on
VSS (2.40% and 2.13% at 1.25 times; estimates), idle 1.9% and quarter
36.5% of full load (estimates), no macro enable at idle, scan shift of 16
chains and 16,645 flops, SLVT 4.6%, the clock gate check passed, and the
clock report failed on 84 delay cells against 60.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018 (sign-off)
     - Run 020 (sign-off)
   * - Clock pin slew at TT
     - 63.6 ps
     - 47.1 ps
   * - gclk port registers from the mean at SS
     - 33.2 ps
     - 50.7 ps
   * - Setup at SS
     - +5.3 ps
     - -86.5 ps
   * - Hold at FF
     - +0.7 ps
     - -0.3 ps
   * - Hold buffers, final
     - (not counted)
     - 7,180 (1,814 on input ports)
   * - Delay cells in the tree
     - 77
     - 84
   * - Cells at synthesis
     - 95,702
     - 96,291

IR maps: ``020-ir-VDD.png`` and ``020-ir-VSS.png``; the tree:
``020-clock-tree.png``.

What was not done
-----------------

A tree that holds the capture registers within the band, and so needs
fewer hold buffers on ``m_axi_rdata``, was not built: it needs the flow
from the tree stage on, about two hours and a half on this machine, and the
session that built this run had no room for it. The ECO's reach of -50 ps
was not raised, since flavour swaps alone cannot close the gap. The
hand-off views were not written for this layout. The release stays not
signed off.
