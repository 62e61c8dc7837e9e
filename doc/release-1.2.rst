Grunion-VRU release 1.2
=======================

What the release is
-------------------

Release 1.2 repairs the unit's resets and its read latency, on release 1.1's
outline, floorplan, macros and limits, with a new layout (run 021). It adds
no feature.

- The RTL of commit f9f3ff6 (``rtl/``): the reset synchronizers and bridge,
  the command queue's flush and completion counters with a held count for
  completions during an ``hclk`` reset, the completion path's reset, and the
  pacing of ``m_axi_rready``.
- The testbench, with new cases for each fault, power-up from a random start
  state, a latency run at L2's rate for every index type, ``make
  bench-batch8`` for ``BATCH`` 8 and ``make bench-powerup`` (``tb/``).
- ``scripts/reset_crossings``, which holds every reset to a synchronizer in
  each clock domain it reaches, in CI.
- The constraints (``constraints/func.sdc``): ``hrst_n`` is timed as an AHB
  input.
- The sign-off configuration (``signoff/``), with the limits file as the
  specification now gives it: ``cells`` is the planned 95,000, a bar of
  142,500 at synthesis.
- The flow's clock tree stage (``flow/cts.tcl``): smaller leaf clusters,
  tighter limits on leaf nets and a branch buffer for each always-on group,
  for the clock pin slew at TT. A rework stage (``flow/rework.tcl``) after
  the detailed route takes hold buffers off inputs that hold too much and
  miss setup, delays early port leaves and buffers nets over their slew
  limit, and the whole design is then routed again from its guides. The
  ECO stage (``flow/eco.tcl``) slows early and speeds late port subtrees,
  follows each hold miss along its worst path and last to the scan flop
  that launches it, gives macro inputs that miss hold an earlier macro
  clock or a later launch, and reaches 100 ps of setup.
- The interface, the integration notes, the specification and the design
  review (``doc/``), and the records of runs 018 to 021 (``runs/``).

Release 1.2 is not signed off. ``make signoff`` on run 021, in a clean
checkout of commit 2afca99, ended ``SIGNOFF FAIL``: hold -2.6 ps at FF on
four scan inputs fed straight from a neighbour flop, and 16 data pins over
the slew limit at FF (329.2 ps against 320) on one select net; the clocks
check passed every item and failed only on a pending row left from run
020, since removed. Setup (+7.0 ps at SS), the port register band
(35.7 ps, inside sign-off's 44.4 ps and outside the specification's
30 ps) and the clock pin slew at TT (48.5 ps) pass. The README's targets
table and ``runs/021-rework.rst`` give the figures, and
``signoff/pending`` lists the misses. ``signoff run --release`` was not
run, and no tag was made. Run 022, with the rework and ECO changed for
both misses, had not finished when this note was last written
(``runs/022-rework.rst``).

Release 1.1 stays buildable from its tag ``v1.1`` and release 1.0 from
``v1.0``, each with the thread counts that its notes give.

What changed
------------

Resets (design review DR-29 to DR-31):

- Every reset reaches the logic of each clock domain through a two-flop
  synchronizer of plain flops, which takes its assertion as well as its
  release. Before, the bridges between the domains were cleared at once by
  the other domain's reset pin and fed that domain's logic directly, so
  flops of one domain could take a reset of the other at different edges.
- AHB-Lite releases HRESETn just after a rising HCLK edge, so ``hrst_n`` is
  timed as an AHB input and releases the ``hclk`` logic at the next edge.
  Before, the ``hclk`` logic left reset two edges later and answered OKAY
  to transfers that it dropped.
- The completion counters that cross to ``hclk`` are left out of the
  ``gclk`` reset, the completion path takes the ``gclk`` reset two edges
  after the rest, and the ``hclk`` side counts completions while only the
  ``gclk`` domain is in reset. Before, a draw whose last batch was taken
  up to about 9 ns before ``grst_n`` fell was never counted.
- A completion while the ``hclk`` logic is in reset goes into a held count,
  and is counted when that reset ends (DR-33). Before, the fetch unit held it
  back in the draw table, where a ``gclk`` reset cleared it even after the
  ``gclk`` side had seen the ``hclk`` release. The held count clears where
  the ``gclk`` side sees an ``hclk`` reset begin, and while the completion
  path is in reset within an ``hclk`` reset (DR-35), so resets of both
  domains from any start state leave nothing counted. A held completion is
  therefore given up when a ``gclk`` reset follows before the ``gclk`` side
  sees ``hrst_n`` rise (interface, Resets).
- Each side of the command queue clears its pointer only once the other
  side's flush has come back through a synchronizer. The minimum reset
  length, worked out again from the RTL, stays at 20 ns.

Latency (DR-32): the bound of 24 cycles now counts from the R handshake, as
the requirements give it. Where a beat takes the decoder two or four cycles,
``m_axi_rready`` falls once four or three beats lie between the R handshake
and the decoder, so 8-bit beats that L2 returns at one a cycle no longer
queue up ahead of the decoder. The pacing takes the slowest index type among
the decoder's draw and every draw that the fetch unit has taken (DR-34), so
an 8-bit draw queued behind 32-bit ones is paced as 8-bit from its first
beat.

Documents: the twelve points of the interface and the integration notes
that a reader had to guess are stated, ``BATCH`` is 16 or 8 throughout, and
the specification gives the cell bar that sign-off applies.
