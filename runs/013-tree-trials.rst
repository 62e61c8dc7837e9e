Run 013 trials: the clock tree of release 1.1
=============================================

Release 1.0's tree came to 588.4 ps of mean gclk insertion at SS after the
tree stage (516.9 ps in sign-off) and held 243 of the builder's BUFx12f
delay buffers and 85 trims of our own. We tried the tree on run 012's
placed database, which the release build's placement repeats bit for bit
(same hash of ``1_synth.v``, ``2_floorplan.odb`` and the placement stage's
inputs), on four threads. Each trial stopped after the tree, before timing
repair, and the figures are the placement's wire estimate at SS.

Where the time goes
-------------------

With the builder's balancing off (t1), the registers below a big leaf gate
arrive as follows, for the sort unit:

.. code-block:: text

   gclk (in)                         59.4   port driver and 110 um to the root
   clkbuf_0_gclk .. clkbuf_2_2_0     170.8  trunk, three BUFx12f
   clocks.sort_gate.gate/GCLK        241.8  unit gate
   leaf gate clock pins              325 to 336   unit tree, 2 to 3 levels
   leaf gate outputs (ICGx1)         371 to 392
   registers                         507 to 527   leaf tree, 4 levels

So a register below a leaf gate of 600 flops sits under two trees of three
or four levels each, while the registers hung on a unit tree itself, and
those of small leaf gates, arrive 100 to 150 ps earlier. The builder's
balancing (t0) pads them to the deepest with 264 delay buffers.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree buffers
     - Delay buffers
     - Mean (ps)
     - Range (ps)
   * - t0
     - release 1.0's tree command
     - 2,967
     - 264
     - 607.7
     - 475.9 to 665.3
   * - t1
     - t0 without the builder's balancing (``-no_insertion_delay``)
     - 2,967
     - 0
     - 507.6
     - 164.6 to 611.6
   * - t2
     - t1, leaf gates of 200 registers or more moved onto their unit gate's net
     - 2,979
     - 0
     - 476.1
     - 164.6 to 556.9
   * - t5
     - t2 with clusters of up to 30 within 60 um on BUFx16f
     - 1,447
     - 0
     - 483.0
     - 170.9 to 579.2
   * - t7
     - t5, moved gates on ICGx4 and a BUFx24 after each unit gate
     - 1,447
     - 0
     - 460.2
     - 170.9 to 583.5
   * - t9
     - t7, leaf gates of 16 registers or fewer left without a tree
     - 872
     - 0
     - 457.7
     - 170.9 to 559.4
   * - f3
     - the flow's stage, gates moved whole where their enables allow
     - 874
     - 0
     - 479.5
     - 170.9 to 626.6
   * - f7
     - the flow's stage, each gate hung at the depth of its subtree, with taps
     - 872
     - 0
     - 477.5
     - 170.9 to 634.2
   * - f8
     - f7 with the always-on group and the balance steps
     - see below
     - 141 trims
     - 470.6
     - 358.5 to 532.4

Moving a big leaf gate onto its unit gate's net (t2, t7) takes its
subtree's depth out of the tree, but the gate's enable loses the same time:
the enable is computed in the cycle before and its setup is checked at the
gate's clock pin. In f3, 9 of the 27 gates of 200 registers or more could
not move, among them the list candidate gate (263 registers), whose enable
comes from its own registers and already missed by 85 ps before repair, and
the out unit's port register gates. Those gates stayed at their leaves,
100 to 150 ps later than the moved ones, and hold before repair came to
-163 ns TNS against release 1.0's -38 ns.

Hanging every gate at the depth of its own subtree (f7) keeps the subtrees
of one unit together. A gate climbs its unit's tree to the net whose
arrival brings its registers nearest the leaf level of the unit tree,
through a BUFx16f tap at that net's driver, and steps back one net while its
enable keeps less than 40 ps of slack. Without taps (f6) the hung gates
loaded the upper nets of the unit trees, the registers hung on those trees
came 100 ps later, and one pin's slew reached 490 ps. Before repair f7 read
setup -307 ps (TNS -29 ns) and hold -144 ps (TNS -37 ns).

In f8 the balance steps brought the units within 21 ps of each other
(445.5 to 487.3 ps) and the always-on group from 219 to 472 ps, with four
delay cells ahead of its buffer. The port leaves took 132 trims at a
tolerance of 10 ps, which is why the release flow trims a port leaf only
when it is more than 20 ps early, and the old macro step took the macros
back to 25 ps ahead of their units, which is why it was dropped.

Tree stages of the release build
--------------------------------

The tree stage then ran in the release build's worktree (on the same
placement, eight threads), and each stage's reports were read before the
next change. Figures are the stage's own, at SS on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Port registers around the mean
     - Worst clock pin slew
     - Port trims
   * - 3e6d8a9
     - port leaves trimmed only beyond 30 ps early
     - -44.1 to +53.6 ps
     - 89.0 ps
     - 105
   * - d9afb82
     - slow leaf nets first take a BUFx24 driver, trims to within 15 ps
     - -31.5 to +54.6 ps
     - 79.7 ps
     - 140
   * - 0ffa6e6
     - a slow leaf hands its far half to a clone of its driver
     - -35.2 to +37.5 ps
     - 170 ps at the macros' taps
     - 142
   * - 1c34543
     - a slow single pin gets a BUFx24 beside it
     - -35.2 to +37.5 ps
     - 65 to 97 ps on a few split leaves
     - 142
   * - 72b03a7
     - pins still slow after the trims get a BUFx24 below them
     - -35.3 to +81.5 ps
     - not read
     - 142
   * - 7f30fe5 (run 014)
     - such pins move to a clone of their driver instead
     - -35.3 to +37.4 ps
     - 65.3 ps
     - 142

The R capture registers that came 53 ps late (3e6d8a9, d9afb82) sat behind
a second buffer that the slew step had put below their slow pins, and a
buffer below a slow pin put other capture registers 81 ps late (72b03a7).
A clone of the leaf's driver, fed from the driver's own input, adds no
stage. Run 014's routed layout then read 100.2 ps of clock pin slew at TT
on 28 pins in sign-off, against the stage's own 65.3 ps at SS.

Run 015 rebuilt the tree of commit 7861ee1 on run 012's placement in the
main checkout's build folder, to global route only: the always-on group
holds 40 registers in four groups (66 in eight before, 26 of them gated),
and ``scripts/clock_gates`` passes against the placed design after the tree
and after the global route. The tree stage read -12.9 ps of setup and
+9.9 ps of hold after repair, with port registers from -31.9 to +22.3 ps at
SS and 162 delay cells. The global route, with the electrical repair after
the setup repair (commit b53ff72), had no congested region and read -4.7 ps
of setup (TNS -18.5 ps) and +2.7 ps of hold after repair, with 6,034 hold
buffers. Its second electrical repair found the 3 slew misses that the
setup repair's 3 removed buffers had left and mended them with 4 buffers:

.. code-block:: text

   [INFO RSZ-0059] Removed 3 buffers.
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   global route, repaired: ss setup worst slack -4.7 ps, total negative slack -18.5 ps
   global route, repaired: ff hold worst slack 2.7 ps, total negative slack 0.0 ps

It was not routed, since a detailed route, the ECO and a sign-off run take
about three hours here.

What failed or went unchecked
-----------------------------

- Trials f1, f2 and f5 stopped on errors of our own script (a buffer on the
  gclk net before the tree, which made the builder skip gclk;
  ``remove_buffers`` on a list, which strips every buffer of the design;
  and a climb that retimed the design at every step, 30 s a gate). Trial
  f8 stopped at the scan reordering, on an hclk chain whose clock net is
  the port's.
- The trials on four threads ran no timing repair or global route. Those
  figures come from the release build's own stages (runs/014-final.rst).
