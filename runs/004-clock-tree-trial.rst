Run 004: trial clock tree and global route on the run 003 placement
====================================================================

We built the clock tree with ``flow/cts.tcl`` on the placed database of run
003 (commit 924dab0) to see what the tree costs before the RTL changes of
commit cebcb28 were placed. The stage was stopped after its setup repair, and
a trial global route was made on the tree without repair. Neither database is
kept, and the figures below come from the stage's own reports and from an
OpenSTA session on the saved tree (``4_1_cts_tree.odb``).

Tree
----

The tree builder put about 600 ps of insertion on gclk at SS. Much of it is
delay buffers (``delaybuf_*``) that the builder adds to balance the free
registers and the shallow branches against the deepest path, which runs
through a unit gate, three buffer levels, a leaf gate and four more levels.
The root alone carries a chain of 25 such buffers (430 ps) ahead of the
free-running registers.

.. code-block:: text

   latency gclk ss registers 13555 mean 596.6 min 517.0 max 647.2 ps
   port registers gclk ss count 1093 from mean -13.3 to +39.9 ps
   latency gclk ff registers 13555 mean 352.5 min 299.1 max 389.3 ps

With 5% OCV on that much unshared clock path, a path between units loses
about 60 ps to derating before its logic starts.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Hold TNS (ns)
   * - Placement, ideal clocks (run 003)
     - -120
     - -8.4
     - +16.0
     - 0
   * - Tree built, before repair
     - -305.4
     - -587.5
     - -70.9
     - -80.2
   * - After 21 minutes of setup repair
     - -212.2
     - -497.6 (endpoint sum)
     - not reached
     -

6,570 endpoints failed setup before repair. Grouped by register name, the
reorder buffer had the most (1,056 macro pins and 1,024 flag and data flops,
about -200 ps each), then the sort layers (2,200 flops, -46 ps on average).
The worst single checks were clock-gating checks at leaf gates:

.. code-block:: text

   Startpoint: rob.read_bank[0]$_SDFFE_PN0P_
   Endpoint: _159408_ (rising clock gating-check end-point clocked by gclk)
     597.1 ^ rob.read_bank[0]$_SDFFE_PN0P_/CLK
    1452.0 ^ _159408_/ENA (ICGx1_ASAP7_75t_R)
    1213.8 ^ _159408_/CLK
     -86.3   library setup time
    -305.4   slack (VIOLATED)

A leaf gate that drives several hundred flops has a subtree of three or four
levels below it, so its clock pin sees the edge about 270 ps before the flops
that compute its enable. The unit gates sit at the root, so their enables
lose the whole insertion: ``clocks.out_gate.gate`` missed by 211 ps, with its
enable driven by a NAND2x1 at 430 ps of slew.

Global route
------------

A global route of the tree with five congestion iterations left 553
overflowed edges, against 25% of the routing capacity used:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Total Overflow
   M2       1038090    409165   39.42%        5
   M3       1389033    522509   37.62%       79
   M4       1072033    287777   26.84%       68
   M5       1139714    163757   14.37%       85
   M6        829333    181457   21.88%      266
   M7        841415     35815    4.26%       50

The overflow lies along the edges of the reorder-buffer macros, under the
AXI data pins on the north edge. The same route with 100 iterations had not
ended after 35 minutes.

What followed
-------------

- Setup repair after the tree now works on the worst path only, and endpoint
  repair waits for the global route's parasitics.
- The global route keeps less capacity in reserve on M5 to M7 (0.10 against
  0.25), runs 40 iterations and hands what overflow is left to the detailed
  router.
- The ECO stage leaves a database alone that misses by more than 50 ps of
  setup or 30 ps of hold, since a round of repair and rerouting costs about 45
  minutes.
- The RTL changes of commit cebcb28 took out the reorder buffer's long flag
  path and the ``pa_*`` paths (run 005).
- Not done yet: the tree's delay chains and the leaf gates' enables. Each needs
  a change ahead of the tree (fewer gate levels, or leaf gates kept off
  enables that arrive late), and is listed in run 005.
