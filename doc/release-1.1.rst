Grunion-VRU release 1.1
=======================

What the release is
-------------------

Release 1.1 is a clock tree and hold recovery of release 1.0: the same RTL
(commit 128e966), outline, floorplan, macros and limits, with a new clock
tree, less delay in it and fewer buffers, and the review findings of
release 1.0 fixed. The testbench is release 1.0's, unchanged.

- The physical flow of commit b05d27b (``flow/``), with the project's
  own checks (``scripts/``).
- The sign-off configuration and limits (``signoff/``). The pending list
  holds no row of the sign-off command's checks, and one of the project's
  own: the clock report's limit of 60 delay cells (93).
- Records of the runs that decided the release (``runs/013`` to
  ``runs/017``), the specification's clock tree plan and the design
  review's tree findings (``doc/``).

Release 1.0 stays buildable from its tag ``v1.0`` (commit 98bff2a), with
``make THREADS=8 ROUTE_THREADS=12 signoff``, the counts it was built with.

What changed
------------

The clock tree (``flow/cts.tcl``; the specification's section "Clock
tree" gives the plan and its targets):

- Each gated net is built on its own, without the tree builder's latency
  balancing, which in release 1.0 padded the shallow subtrees with 243
  BUFx12f delay buffers. Leaf gates of 16 registers or fewer drive their
  registers themselves. Subtrees are balanced by where they hang on their
  unit's tree, the macros hang ahead of their unit (70 ps in the plan)
  so that their inputs get hold from the skew, and the always-on
  registers hang beside the root.
- Leaf nets are judged by the distance from their driver to each clock
  pin as well as by the estimate's slew, since the placement estimate
  gives every pin its driver's slew. A wide or slow net is cut where its
  pins cluster and the further run moves to a clone of its driver, fed
  from the driver's input.
- A port leaf more than 30 ps early gets its delay ahead of the leaf
  buffer, where one cell does the work of a chain at the registers.
- The scan chains are reordered by leaf net inside each gate's run.
- ``scripts/clock_gates`` stops the tree stage when a register's clock
  gates or clock port differ from the placed design's, and
  ``scripts/clock_report`` counts the tree's buffers and delay cells.

The review findings of release 1.0:

1. Thread counts are pinned in the Makefile to the release build's: eight
   for every stage and ten for the detailed router, whose peak memory
   (45.6 GB of 47 GB in run 017) they set.
2. The hand-off Liberty models are no more optimistic than flat timing:
   the timing model tool drops the SDC's derates, so each arc of its
   draft is moved onto flat timing's slack for that arc, and the read-back
   fails where a model arc reads better than flat timing of the same arc.
3. The ECO repairs and reports hold in both modes, each in a session of its
   own with sign-off's clock gate views. The half picosecond between the
   flow's func figure and sign-off's in release 1.0 was the port reference
   register, which one session picked for both corners.
4. The specification's cells row and stage timing budget are redone from
   the built design.
5. The README's unit gate enable figure is measured on the final layout.
6. The reorder buffer's output queue read index is proved never to reach 3
   (``make formal``, in CI; design review DR-19). The read is left as it
   is until the next RTL change, which is listed there.

Figures before and after
------------------------

Every figure of release 1.1 below comes from run 017 (runs/017-final.rst):
``make signoff`` from an empty build folder in a clean checkout of commit
b05d27b (RTL of 128e966), and ``signoff run --release`` on that final
layout at commit 40b7403, which removed run 014's rows from the pending
list and committed the run's record. The clean-checkout run's own verdict
was ``SIGNOFF FAIL`` on those eight stale rows alone: under each, every
item of its check passed. The release run ended ``SIGNOFF PASS`` with 29
checks passed, the lock and the record among them (not applicable:
frozen, antenna, rebuilt, levels, faults). ``make handoff`` and ``make
handoff-check`` on the same layout passed: flat timing of each mode and
corner equals sign-off's to 0.0 ps, and every model arc reads 0.0 to
0.1 ps worse than flat timing of the same arc. Power and IR figures are
estimates, since they rest on the typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - Release 1.1 (run 017)
     - Target of release 1.1
   * - Setup at SS
     - +2.5 ps
     - +11.7 ps
     - at least +10 ps: met
   * - Hold, worst corner and mode
     - +0.7 ps
     - +0.07 ps at FF, func and shift (+8.1 ps at SS, +6.8 ps at TT)
     - at least +2 ps: missed
   * - Mean gclk insertion at SS
     - 516.9 ps
     - 414.3 ps
     - at most 450 ps: met
   * - Delay cells in the tree
     - 328 (243 BUFx12f)
     - 93 (none BUFx12f)
     - at most 60: missed
   * - Hold buffers in the final netlist
     - 7,672
     - 6,284
     - at most 3,836: missed
   * - Clock tree power at full load
     - 20.46 mW
     - 14.75 mW (27.9% less)
     - at least 20% less: met
   * - Idle and quarter-load power of full load
     - 1.9% and 37.3%
     - 1.5% and 36.5%
     - at most 15% and 40%
   * - Clock tree buffers
     - 2,970
     - 1,015
     -
   * - Port registers of gclk around the mean
     - 35.6 ps at SS
     - 28.2 ps at SS, 23.2 ps at FF
     - specification: 30 ps
   * - Worst register clock pin slew at TT
     - 41.6 ps
     - 56.2 ps
     - at most 60 ps
   * - Static IR drop, VDD and VSS
     - 2.11% and 1.66%
     - 1.97% and 1.64%
     - at most 2.4%
   * - Cells placed in the final layout
     - 105,643
     - 102,044
     -
   * - Detailed route
     - 0 violations, 58 minutes on twelve threads
     - 0 violations, 88.2 minutes on ten threads, 45.6 GB
     -


Open items
----------

- Three targets of this release are missed:

  - Hold of at least +2 ps: +0.07 ps at FF in both modes, on
    ``reuse.slot.word_left[1]`` to ``reuse.slot.release_pending[0]``. The
    ECO changes cell flavours only, and the routed layout left 12
    endpoints under its 4 ps margin that no flavour lifts. An ECO that
    adds hold buffers needs an incremental route, which this design's
    router has not completed.
  - At most 60 delay cells: 93, 79 of them port-leaf trims, one ahead of
    each port leaf more than 30 ps early. Fewer would need the delay ahead
    of a gate or a branch whose leaves are all early. The clock report,
    one of the project's own scripts, fails on it, and the pending list
    says so.
  - At most 3,836 hold buffers: 6,284. The macro pins took 794 (2,933 in
    release 1.0) and the scan inputs 495 (764), but the data inputs 4,051
    (2,434), which we take to come from subtrees of one unit that hang at
    different depths. That was not traced path by path.

  The delay cells were worked on in three tree versions (runs 014, 016 and
  017), hold in two routed builds (runs 014 and 017), and no attempt was
  aimed at the data inputs' hold buffers.
- Hold at FF is met by 0.07 ps. Another build gives another routed layout,
  and its ECO need not close the same way.
- The leaf-net distance rule (28 um) rests on run 014's routed nets alone.
- The design review's tree findings DR-21 and DR-23 to DR-26 and DR-28 stay
  open (doc/design_review.rst).
- CI passed in a fresh clone of commit 6a27d9d in 20 minutes 1 second,
  against an aim of 20 minutes; later commits change documents only.

