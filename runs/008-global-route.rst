Run 008: chains by clock-gate group, to global route
====================================================

The frozen RTL (commit 8451cb2) taken from the committed files of commit
0a5e327 through synthesis, floorplan, placement, clock tree, the shift-mode
hold session and global route in ``build/r008`` (``make BUILD=build/r008``),
with the tree script of commit 0a568b3. Placement ran with five threads,
the tree with six and the global route stage with twelve. Synthesis and
floorplan equal run 007's (96,990 cells, die 281.3 x 190.1 um, 48.07%).

What this run changed
---------------------

- Each scan chain takes the flops of one clock gate together before it
  moves to the next gate's (231 groups among the 16,077 gclk flops, 7 among
  the 537 hclk flops). Chains hold 1,071 or 1,072 gclk flops and 537 hclk
  flops, as before.
- Hold in shift is repaired under the shift constraints in a session of its
  own after the tree (``flow/shift_hold.tcl``), with 20 ps of margin.
- Buffers and nets added by the tree's trims take different base names.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 007 (trial)
     - Run 008
   * - Placement, ideal clocks: WNS, TNS
     - -19.3 ps, -0.32 ns
     - -37.3 ps, -3.21 ns (94,502 cells, 48.19%, SLVT 3.8%)
   * - Tree built, before repair: setup, hold at FF
     - -149.4, -65.5 ps
     - -244.4, -64.7 ps
   * - Hold endpoints failing before repair
     - 8,715
     - 4,306
   * - Hold buffers after the tree
     - 15,289
     - 5,183
   * - After the tree's repair: setup, hold at FF
     - -39.9, -31.3 ps
     - -94.1 ps (TNS -82.1 ns), +6.1 ps
   * - Shift hold after the tree, SS and FF
     - not measured
     - +33.3 and +10.5 ps; +46.8 and +20.0 ps after its session
   * - Global route: setup, hold
     - -94.0, -29.6 ps
     - -127.1 ps (TNS -155.6 ns), -22.3 ps
   * - Global route, repaired
     - -48.7 ps (TNS -20.6 ns), +6.8 ps
     - -61.4 ps (TNS -36.8 ns), -0.5 ps
   * - Hold buffers at global route
     - 1,576
     - 945
   * - Global route overflow, wire length
     - 0, 1,115,702 um
     - 0, 1,133,958 um

Global route used 23.9% of the capacity (M2 45.3%, M3 38.3%, M4 30.6%),
with no overflow after nine extra iterations; the stage took 71 minutes on
twelve threads. Setup repair worked on 594 of 2,971 failing endpoints, and
the worst still ends at the leaf gate that ``m_axi_rvalid`` enables
(``_164630_/ENA``), as in run 007. Placement's wire length is 2.5% longer
than run 007's (731,916 um against 713,876 um), since a chain now runs
through each gate's flops wherever they lie.

Grouping the chains by clock gate halved the failing hold endpoints after
the tree and cut the hold buffers to a third, about 10,000 fewer cells for
the detailed router.

Setup came out worse than run 007's. The worst paths after the tree's
repair end at two unit gates' enables (``clocks.out_clock_enable`` to the
out gate, -94.1 ps; ``clocks.reset_hold`` to the back gate, -92.9 ps) and
then at the list's queue entries from ``vd_ready`` (about -89 ps). The
tree is deeper than run 007's (mean insertion 617.6 ps at SS against
581.2, unit subtrees two levels deeper), which a gate's enable pays in
full, since the gate sits at the root and its enable flop at a leaf.

The port registers of gclk lie from -14.4 to +44.9 ps of their mean at SS
and from -14.6 to +43.4 ps at FF, outside the 30 ps band; the balancing
step had left one port leaf late by more than 20 ps. Those of hclk lie
within 9 ps. The placement also differs from run 007's for a reason of its
own: it ran with five threads against run 007's four, and the placer's
result follows the thread count.

RTL proof on the tree's netlist
-------------------------------

Sign-off's RTL proof was run alone on this run's ``4_cts.odb`` and
``1_synth.v`` (``signoff run --only rtl``, with a copy of the configuration
whose files point at them, kept outside the repository):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1887 s
        note: not a full proof: 3 of 52892 compare points rest on 20000 random cycles
              (reuse.alloc_rank[31], reuse.list.filled[7], reuse.slot.mark_rank[31])

On run 006's final netlist the same check had left 525 RTL and 418 netlist
registers unpaired. The same check on run 007's tree netlist could not
read it: a cell and a net were both named ``clock_trim9158``, which commit
0a568b3 prevents.

Not run
-------

Detailed routing, finish and sign-off. Setup at global route (-61.4 ps,
TNS -36.8 ns) is not yet near enough to start the router, whose passes
take an hour or more each at this size.
