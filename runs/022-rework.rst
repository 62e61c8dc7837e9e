Run 022: release 1.2, the rework of commit 71f0802 and the ECO of 8fc7d84
=======================================================================

The RTL of commit f9f3ff6, as in runs 020 and 021, with the flow of commit
8fc7d84, built by ``make THREADS=8 ROUTE_THREADS=10`` in a clean checkout
from an empty build folder, on a machine with 15 cores at 2.0 GHz and
47 GB. The stages through the first detailed route ran in a checkout of
commit 92323d7, whose stage inputs up to the route are the same; the
checkout was moved to 8fc7d84 before the rework started. Against run 021
the flow differs in two places:

- The rework (commit 71f0802) runs its direct-register hold step after the
  trims and the slew buffers, on scan inputs as well as D pins, at 20 ps
  below a trimmed leaf and 6 ps elsewhere, and splits a net over its slew
  limit with more than 12 loads by location into groups behind BUFx12f
  buffers before the resizer's repair.
- The ECO (commit 8fc7d84) gives the scan flop that launches an endpoint's
  worst hold path its slower flavour, last after the cells in front, for
  scan inputs fed straight from a neighbour flop, which run 021 left at
  -2.6 ps at FF.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis to global route
     - 88
     - as runs 020 and 021: setup -72.2 ps on the placement estimate;
       71 trims; setup -73.6 ps (TNS -0.88 ns) and hold +8.5 ps at FF after
       the global route's repair
   * - Detailed route
     - 179.4
     - 0 violations after seven passes (33,629, 4,823, 3,135, 73, 3, 3, 0)
       in 168.9 minutes on ten threads, at most 45.7 GB; extracted, setup
       -86.5 ps at SS (TNS -2.13 ns) and hold -5.5 ps at FF
   * - Rework, edits
     - 3.0
     - 83 hold buffers off the 140 inputs under 40 ps of setup; BUFx4
       trims ahead of the leaf buffers ``clkbuf_leaf_32_clocks.gclk_out``
       (24 port registers from 56.7 to 34.4 ps from the mean) and
       ``clkbuf_leaf_25_clocks.gclk_out`` (55.7 to 35.5 ps); ``net5766``'s
       84 loads split into 7 groups, then 24 slew buffers on 17 nets and no
       pin over on the wire load model; 6 scan inputs fed straight from a
       register given a buffer, ``reuse.queue.queue_entry[475]`` (15.2 to
       24.9 ps) and ``queue_entry[361]`` among them; 118 nets touched;
       setup -35.6 ps at SS and hold -5.5 ps at FF before routing
   * - Rework, route
     - 153.1
     - every net routed again from its guides: 0 violations after seven
       passes (33,107, 4,582, 2,930, 67, 8, 8, 0) in 144.3 minutes on ten
       threads, at most 45.0 GB; extracted, setup -56.7 ps at SS (TNS
       -1.72 ns) and hold -10.4 ps at FF (TNS -0.35 ns)
   * - ECO, repair
     - 18.1
     - port registers from 53.9 to 39.7 ps from the mean at FF (two of
       the delay buffers above the three port registers below
       ``clock_trim10644`` given SLVT, one slower delay buffer above each of
       three early leaves, and four clock buffers and one ICG above the R
       capture registers given a faster flavour); 64 cells faster for setup, 471 slower for hold, no clock
       cell above a macro changed, no pin over the slew limit; 535 cells in
       all, no wire changed; the ECO's own extracted timing after its
       swaps: setup +10.2 ps at SS, hold +4.0 ps at FF in func and shift
   * - ECO route, finish
     - about 40
     - final database, GDS, DEF, netlist and SPEF written; the finish
       stage's extracted timing in func: setup +10.2 ps at SS, hold +4.0 ps
       at FF; its other views were still being written

This machine's detailed route took 168.9 minutes against run 021's 77.5
at the same thread count, and synthesis to global route 88 minutes
against 71. The first route's passes and its extracted figures differ
from run 021's (-89.0 ps and -10.3 ps), as run 021's differed from run
020's, though the stages before it gave the same figures to the tenth of a
picosecond.

Against run 021's second route (-68.7 ps and -10.3 ps), setup after this
route is 12 ps nearer, inside the ECO's reach of 100 ps. The ECO's figures
above are its own session's timing, not sign-off's. Sign-off of this
layout had not been run when this record was written;
release 1.2 is not signed off. The routed and reworked databases lie in the
build folder of the machine that built them.
