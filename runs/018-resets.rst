Run 018: release 1.2, reset repairs and ready pacing
===================================================

The RTL of commit 24b2061, which repairs the resets and paces
``m_axi_rready`` to the decoding work, with release 1.1's outline,
floorplan and flow. One ``make signoff`` in a fresh worktree of 24b2061,
with an empty build folder, at the pinned thread counts (eight, and ten
for the detailed router), built the layout through ``finish`` from 18:58 to
21:52 (2 hours 54 minutes); its own sign-off step was stopped there, since
the sign-off configuration had moved on in later commits (below).

What the RTL changes, and why
-----------------------------

Three reset faults of release 1.1's RTL (design review DR-29 to DR-31):

- The ``hclk`` logic left reset two edges after ``hrst_n`` rose, through
  the two-flop synchronizer, while AHB-Lite lets a master start a transfer
  at the first edge. The bench's new case writes IRQ_ENABLE at the first,
  second and third edge after the release; on 128e966 the first two were
  answered OKAY and dropped (``IRQ_ENABLE reads 00000000, expected
  0000001e``). ``hrst_n`` is now timed as an AHB input, and the pin itself
  releases the ``hclk`` logic at the next edge.
- A draw whose last batch was taken on ``pa_*`` up to about 9 ns before
  ``grst_n`` fell was never counted (``17 of 20 completions before grst_n
  lost`` on 128e966). The completion counters now stay out of the ``gclk``
  reset, the completion path takes the ``gclk`` reset two edges after the
  rest, and the ``hclk`` side counts while only the ``gclk`` domain is in
  reset.
- The bridges took each reset into the other domain through a flop that the
  other domain's pin cleared at once, and fed that domain's logic directly.
  Every reset now reaches each domain through a two-flop synchronizer of
  plain flops, for assertion and release alike, and each side of the
  command queue clears its pointer only after the other side's flush has
  come back. ``scripts/reset_crossings`` holds the elaborated RTL to that
  (215 violations on the reset block of 128e966, none now).

The latency bound now counts from the R handshake (DR-32). 8-bit beats that
L2 returned at one a cycle waited up to 30 cycles from the R handshake to
the queue write at ``BATCH`` 16 (47 at ``BATCH`` 8), since ``m_axi_rready``
fell only once four in-order beats waited. Where a beat takes the decoder
two or four cycles, ready now falls once four or three beats lie between
the R handshake and the decoder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 1.3
     - 95,712 cells
   * - Floorplan
     - 2.4
     -
   * - Placement
     - 18.3
     - setup -47.9 ps (TNS -0.33 ns) on the placement estimate
   * - Tree
     - 15.3
     - setup -41.7 ps and hold +8.5 ps after repair (placement estimate); worst register clock pin slew on the estimate 57.4 ps at SS
   * - Shift hold
     - 1.8
     - +26.1 ps at SS and +8.5 ps at FF after repair
   * - Global route
     - 24.4
     - no congested region; setup -136.3 ps before repair, -12.7 ps (TNS -0.18 ns) after, hold +6.1 ps at FF
   * - Detailed route
     - 82.4
     - 0 violations after eight passes (33,694, 4,584, 2,900, 58, 14, 12, 12, 0) in 76.5 minutes on ten threads, at most 44.5 GB; -20.8 ps of setup and -2.5 ps of hold once extracted
   * - ECO (first)
     - 14.6
     - 84 cells change flavour in the func session (58 faster for setup, 26 slower for hold), none in shift, no wire changed; setup +6.2 ps, hold +0.7 ps at FF
   * - Finish
     - 9.2
     - GDS, views and the layout picture, beside CI

Sign-off of the first layout
----------------------------

``make signoff`` in a clean checkout of commit f9f2d2e, with its build
folder linked to this run's, found every stage up to date and ran the
sign-off command on the layout above. Three checks failed; the run was
stopped once they were known, before the record:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 728 s
         fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 mismatches in test
         workload, after: MISMATCH workload: gclk cycle 2, 1.334 ns: pa beat with none expected: count 8 last 1
   FAIL  clocks       13 of 16 items passed, 1997 s
         fail port_skew/func/SS/gclk: 0.057641 ns (at most 0.044445), reuse.last_accepted$_SDFF_PN0_/CLK at
         0.4613, mean 0.4036; 1 of 1670 port registers over
         fail slew/func/TT: 63.581 ps (at most 60), pa_data[21]$_DFFE_PP_/CLK; 16 of 16639 pins over
         fail slew/shift/TT: 63.581 ps (at most 60), pa_data[21]$_DFFE_PP_/CLK; 16 of 16639 pins over

Every other check that ran passed: size, structure, bench, design,
placement, crossings, equiv, coverage, lvs, grid, power, mutants,
parasitics, electrical, drc, slack, corners, rtl, macros, constrained,
exceptions, sdc and ir.

- Gate-level runs. The bench judged handshakes in the first four edges of
  every ``grst_n`` pulse, the one at power-up too, when the gate-level runs
  start from random or all-ones state; and it judged ``irq`` before the
  ``hclk`` logic takes its reset at the third edge. RTL runs start from
  zeros and showed neither. Commits 9ca78c9 and 949438f fix the bench;
  ``signoff run --only gatesim,bench`` then passed 24 of 24 and 16 of 16 on
  this run's netlists.
- Port register skew. ``reuse.last_accepted``, the register that
  ``pa_ready`` meets, now shares its reset with the completion path and was
  placed by the fetch unit, at (48.5, 114.8) um, far from the ``pa_*`` pins.
  It hangs in the always-on group below four HB trims. The ECO's balance
  step makes a late port register's delay chain faster, but walked only
  over BUF cells and reported ``no delay chain above it``. Commit 7ab35de
  lets the walk take HB cells; the ECO then gave three of the four trims
  their SLVT twins (``worst offset 57.6 ps, then 27.9 ps``), and the worst
  gclk port register became ``reuse.queue.queue_entry[437]`` at -33.2 ps on
  the flow's measure. The ECO and finish ran again on a copy of this run's
  build folder, from the same routed database, with setup +6.2 ps and hold
  +0.7 ps at FF after it.
- Clock pin slew at TT. Sixteen register clock pins on two leaf nets, 13 on
  ``clknet_leaf_15_clocks.gclk_out`` (29 pins, ``pa_data`` and slot
  reference queue entries) and the rest on ``clknet_leaf_6__083744_`` (31
  pins, reorder-buffer write data), read 60.1 to 63.6 ps at TT against
  sign-off's 60 ps. The tree stage judged them on the placement estimate,
  which put its worst pin at 57.4 ps at SS. In trials on the final layout,
  the two leaf drivers' SLVT twins took 1.8 ps off at SS, the same
  flavour on the three buffers above them nothing more, and a BUFx24 in
  place of each leaf driver 1.9 ps, short of the 3.6 ps needed: the wire of
  these nets sets the slew. Only a split net would do, which needs new
  cells and wires that the ECO cannot route on this design.

Sign-off of the repaired layout
-------------------------------

.. image:: 018-final.png

``make signoff`` in a clean checkout of commit f8ff961, with its build
folder linked to a copy of this run's whose ECO and finish had run again at
7ab35de, found every stage up to date and ended:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 1937 s
         fail slew/func/TT: 63.581 ps (at most 60), pa_data[21]$_DFFE_PP_/CLK; 16 of 16639 pins over
         fail slew/shift/TT: 63.581 ps (at most 60), pa_data[21]$_DFFE_PP_/CLK; 16 of 16639 pins over
   SIGNOFF OPEN grunion_vru (not signed off): 26 passed; open: clocks

Setup +5.3 ps and hold +0.7 ps in sign-off's figures, bench latency 21
cycles, 95,702 cells at synthesis. Of the project's own checks, the clock
report failed on 77 delay cells in the tree against its 60; the IR maps
(1.95% on VDD, 1.64% on VSS), power reports (idle 1.5%, quarter 36.8% of
full load, estimates), scan shift (16 chains, 16,628 flops), SLVT share
(4.6%) and the clock gate check passed. The sign-off configuration found no
lock folder beside this checkout, so its lock item was not compared.

Two more faults then turned up in this run's RTL: a completion held back by
an ``hclk`` reset was lost when a ``gclk`` reset followed, and four queued
draws with an 8-bit one last missed the latency bound (design review DR-33
and DR-34). Their repair and a new tree went into run 019, so this layout
was not released.

