Run 014: release 1.1's tree, the whole flow from a clean checkout
=================================================================

The RTL of release 1.0 (commit 128e966) and the flow of commit 7a1a8d2,
built in a fresh worktree with an empty build folder at the pinned thread
counts (eight, and ten for the detailed router): ``make place``, then
``make global-route`` and ``make route``, then ``make signoff``. The tree
stage ran six times in the worktree before this one, each stopped at the
tree or at global route and changed in the flow before the next
(runs/013-tree-trials.rst); only the last is this run's. The worktree moved
between the make calls to commits that change the ECO (7dc44bf, 6c1b76a,
7a1a8d2) and documents, and by their content hashes only the ECO and the
stages after it ran again.

Stages
------

Synthesis, the floorplan and the placement gave files equal byte for byte
to run 012's (``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``). The tree
stage (453 s):

.. code-block:: text

   cts: 191 leaf gates of 16 registers or fewer drive their registers directly, 573 buffers removed
   cts: 957 registers on the unit trees themselves, mean arrival 425.1 ps at SS
   cts: 66 always-on gclk registers in 8 groups below always_on_clock, beside clkbuf_0_gclk
   cts: 142 trim buffers on port leaves, 28 port leaves late by over 30.0 ps
   before repair: ss setup worst slack -189.8 ps, total negative slack -96149.5 ps
   before repair: ff hold worst slack -58.6 ps, total negative slack -20311.3 ps
   after repair: ss setup worst slack -10.2 ps, total negative slack -187.3 ps
   after repair: ff hold worst slack 9.9 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - After the tree stage, SS, placement estimate
     - Run 012
     - Run 014
   * - Mean gclk insertion
     - 588.4 ps
     - 466.4 ps
   * - Units' means
     - 572.3 to 613.9 ps
     - 442.1 to 480.6 ps
   * - Port registers of gclk around the mean
     - -31.8 to +33.4 ps
     - -35.3 to +37.4 ps
   * - Tree buffers and delay cells
     - 2,970 and 328 (243 BUFx12f)
     - 983 and 149 (none BUFx12f)
   * - Hold buffers in the database
     - 7,367
     - 5,343

The global route had no congested region and read -67.4 ps of setup before
repair and -17.6 ps (TNS -0.54 ns) after, with +7.3 ps of hold at FF
(run 012: -8.0 ps and +0.8 ps). It left 5,672 hold buffers (run 012:
7,672). The detailed route on ten threads ended with no violation after
eight passes (33,503, 4,921, 3,068, 75, 11, 9, 9 and 0) in 73.8 minutes,
at most 45.3 GB, and read -13.0 ps of setup and -7.3 ps of hold once
extracted (run 012: -21.9 and -5.7 ps).

Hold buffers by endpoint class (``scripts/hold_buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 012, final
     - Run 014, global route
   * - Input port
     - 1,534
     - 1,219
   * - Macro pin
     - 2,933
     - 612
   * - Clock gate enable
     - 7
     - 1
   * - Data input
     - 2,434
     - 3,608
   * - Scan input
     - 764
     - 232
   * - Total
     - 7,672
     - 5,672

The macros' early clocks took 2,300 buffers off their pins, and the scan
order by leaf net 530 off the scan inputs, but the data inputs took 1,174
more. We did not trace the data-input paths one by one. The likely cause is
the tree's shape: subtrees of one unit now hang at different depths, so
neighbouring subtrees share less clock path than in release 1.0, whose
delay chains sat below the leaf level of the unit trees.

ECO
---

The ECO changed 119 cells' flavours and no wire. Its func session brought
setup at SS from -13.0 to +12.0 ps (91 cells faster) and hold at FF from
-7.3 to -1.3 ps in its own session, which holds both corners (20 cells
slower). Its shift session took shift hold at FF from -15.0 to -5.7 ps (7
cells slower). One net stayed over its slew limit: the driver of 142 loads
took the SLVT flavour, which is not enough.

.. code-block:: text

   eco: 1 port registers below clock_trim10517, 1 delay buffers: 1 given SLVT, worst offset 37.9 ps, then 34.9 ps
   eco: 91 cells given a faster flavour for setup
   eco: 20 cells given a slower flavour for hold in func
   eco: 1 drivers of nets over their slew limit, 1 given a faster flavour, 122 pins over their limit after
   eco: 7 cells given a slower flavour for hold in shift

Sign-off
--------

``make signoff`` in the worktree ran the sign-off command (``-j 8
--record``) on the final layout:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 224 s
   FAIL  gatesim      12 of 24 items passed, 550 s
   FAIL  electrical   7 of 13 items passed, 953 s
           fail slew/func/SS: 122 pins over; worst _121518_/A1 0.4411 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 956 s
           fail hold/shift/FF: -0.003852 ns (at least 0), scan_in[14] to rob.buffer_data[1][237]$_DFFE_PN_/SI
   FAIL  rtl          4 of 6 items passed, 1082 s
   FAIL  clocks       14 of 16 items passed, 1768 s
           fail slew/func/TT: 100.21 ps (at most 60), rob.buffer_data[1][160]$_DFFE_PN_/CLK; 28 of 16628 pins over

The equivalence check names 26 registers of the command queue's gclk side
whose next states differ (``command_queue.read_pointer``, ``read_gray``,
the done, error and busy counters and the completion synchronizer's input),
and every gate-level run on the final netlist sees bursts with no draw
queued right after reset. On the placed design these registers hang below
two leaf gates (``_163141_``, ``_163142_``) that sit on the trunk, and the
tree stage's always-on step, which gathers the registers that no unit gate
clocks, took them as free-running and moved them off their gates. The RTL
proof's 5,891 differing registers follow from the same flops in its random
cycles. ``scripts/clock_gates`` (commit 7861ee1) compares every register's
clock gates with the placed design's and lists exactly these 26 on run 014's
final layout; commit ce28855 keeps gated registers out of the always-on
group, and the tree of run 015 passes the check.

The slew misses at the electrical check all lie on one net, driven by a
BUFx10 (``place8122``) with 142 loads. It had 80 at the tree stage, and the
global route's setup repair removed the buffers of its branches
(``RSZ-0059 Removed 3 buffers``) with no electrical repair after it.
Commit b53ff72 runs the electrical repair again after the setup repair.
The 28 clock pins over 60 ps at TT were not traced; the tree stage's own
estimate read 65.3 ps at SS at worst.

Passed: size, structure, bench, design, placement, crossings, coverage,
lvs, grid, mutants, parasitics, corners, drc, constrained, exceptions and
sdc. Sign-off's timing, per corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Mean gclk arrival (reference register)
   * - func SS
     - +10.2 ps
     - +11.0 ps
     - 408.7 ps
   * - func TT
     - +120.1 ps
     - +9.9 ps
     - 311.2 ps
   * - func FF
     - +170.0 ps
     - +0.55 ps
     - 258.2 ps
   * - shift SS
     - +7,538 ps
     - +11.0 ps
     -
   * - shift TT
     - +7,622 ps
     - +7.7 ps
     -
   * - shift FF
     - +7,671 ps
     - -3.9 ps
     -

The worst hold paths at FF start at ports, whose minimum delay of 0 counts
from the clock's mean:

.. code-block:: text

   func/FF hold:  m_axi_rdata[172] to fetch.capture_data[172]     0.0006 slack (MET)
   shift/FF hold: scan_in[14] to rob.buffer_data[1][237]/SI     -0.0039 slack (VIOLATED)

The unit gates' enables met with +276.0 to +351.2 ps at SS (out gate
first), from sign-off's slack list at each gate's ENA pin.

What was not run
----------------

- The release run (``signoff run --release``), the hand-off views and their
  read-back, since the sign-off run failed.
- Run 015 (commit 7861ee1, the fixed always-on step and the electrical
  repair at global route) reached global route only, in the main checkout's
  build folder on run 012's placement, within this session.
