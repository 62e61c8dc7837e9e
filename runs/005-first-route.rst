Run 005: first route of the full design
=======================================

The RTL of commit cebcb28 taken through the flow with eight threads:
synthesis, floorplan, placement, clock tree, global route and the first pass
of detailed route, with the flow scripts of commit b4a8244. The picture is the placement.

.. image:: 005-placement.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Cells
   * - Synthesis
     -
     -
     -
     - 95,403
   * - Placement, ideal clocks
     - -19.9
     - -0.07
     - not timed at FF
     - 93,096
   * - Tree built, before repair
     - -304.0
     - -69.5
     - -82.2
     -
   * - After the tree's repair
     - -126.8
     - -39.7
     - -23.6
     - 16,423 hold buffers added
   * - Global route
     - -142.0
     - -73.5
     - -31.7
     -
   * - Global route, repaired
     - -93.3
     - -12.8
     - +3.6
     - 2,536 hold buffers added

Global route ended with no overflow, 21.7% of the capacity used (M2 37.8%,
M3 33.7%, M4 25.0%, M5 10.6%, M6 20.3%, M7 2.7%).

Detailed route
--------------

The detailed router's first pass took 57 minutes on eight threads and 40 GB
of memory, and left 41,016 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   2647      0    405      0    183      0     17
   Metal Spacing      292      0    996      0   1997      0    458      0    101
   Recheck             32      0   6389      0   3760      0    793      0    143
   Short                0      1   3619    127    721     16    382     39    149
   eolKeepOut           0      0  14514      0   1435      0    865      0    132

M2 carries the pin access of every cell and the most global-route demand,
while M5 and M7 are nearly empty. The next route keeps more of M2 and M3 in
reserve at global route (0.5 and 0.35 against 0.25), so that the router moves
demand up, and is judged at global route and in the first pass of detailed
route before it runs on.

A global route of the same tree with those settings, without repair, ended
with no overflow after 10 congestion iterations. M2's demand fell by 23%
and the upper layers took it, for 1.2% more wire:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, run 005
     - Demand, M2 at 0.50 and M3 at 0.35
   * - M2
     - 399,963
     - 307,749
   * - M3
     - 484,950
     - 453,343
   * - M4
     - 276,714
     - 332,149
   * - M5
     - 142,313
     - 182,609
   * - M6
     - 225,568
     - 261,811
   * - M7
     - 29,931
     - 39,840
   * - Wire length (um)
     - 1,103,209
     - 1,116,833

Its detailed route has not been run.

Clock tree
----------

``scripts/clock_report`` on ``4_cts.odb`` puts the five unit gates in a column
4.5 to 5.6 um from the gclk pin, at depths 2 to 14 cells from the root:

.. code-block:: text

   unit   cell                      x um    y um from pin um depth registers leaf gates buffers macros
   fetch  ICGx4DC_ASAP7_75t_R       4.48   81.70         5.6     9      2771         76     534      4
   front  ICGx4DC_ASAP7_75t_R       4.48   82.24         5.1    14      3080         12     406      0
   sort   ICGx4DC_ASAP7_75t_R       4.48   82.78         4.5    13      4205          7     613      0
   back   ICGx4DC_ASAP7_75t_R       4.48   83.32         4.9    11      2756         10     396      1
   out    ICGx4DC_ASAP7_75t_R       4.48   83.86         5.4     2      3034        156    1219      5

The port registers sit within the 30 ps band at both corners, and every macro
is within 13 ps of its unit's mean:

.. code-block:: text

   latency gclk ss registers 15911 mean 619.2 min 504.9 max 693.5 ps
   port registers gclk ss count 1463 from mean -13.8 to +19.2 ps
   port registers gclk ff count 1463 from mean -11.5 to +20.2 ps
   port registers hclk ss count 475 from mean -4.2 to +7.4 ps
   port registers hclk ff count 475 from mean -4.0 to +5.8 ps
   clock pin slew worst 51.8 ps (ss)

The depth of the unit gates is the delay chains of run 004: the shallow
branches are padded to the deepest one, which passes a unit gate and a leaf
gate.

Setup
-----

Every one of the worst setup paths after the tree ends at a clock gate's
enable:

.. code-block:: text

   -126.8 vd_ready -> _160593_/ENA (leaf gate)
   -126.7 m_axi_arready -> _160393_/ENA (leaf gate)
   -121.1 clocks.reset_hold -> clocks.out_gate.gate/ENA (unit gate)
   -117.4 reuse.dispatch_row[0] -> _160566_/ENA (leaf gate)
   -116.7 pa_ready -> _160591_/ENA (leaf gate)

Synthesis infers a leaf gate for every group of four or more flops that share
an enable, and the output registers of both streams and of the AR channel
take their enable from the ready inputs. The gate's clock pin sees the edge
one subtree earlier than the flops, so a ready input that arrives 320 or 400
ps into the cycle misses the gate's setup although it would meet the flops'.
The unit gates' enables come from flops by the logic that they watch, so they
lose the whole insertion delay of about 600 ps between launch and capture.
The next run needs two changes ahead of the tree:

- Leave the flops whose enable depends on ``vd_ready``, ``pa_ready`` or
  ``m_axi_arready`` off the inferred gates (a selection on Yosys's
  ``clockgate``). They stay behind the out and fetch unit gates.
- Place the unit gates' enable flops beside the gates and clock them from the
  root's first level, so that the enable path starts near the root.

Hold
----

The tree's repair added 16,423 hold buffers for 8,975 endpoints, most of them
scan inputs between flops of different subtrees. The spread of the register
arrivals at FF (296 to 430 ps) and the 5% derate on about 360 ps of unshared
clock path are the cause. Shorter delay chains would shrink both.

Not run
-------

Detailed routing was stopped ten minutes into its second pass, since at that
rate it would not have ended in time for a sign-off run. The routed database
was never written, so the ECO and finish stages, the GDS, the hand-off views
and the whole sign-off run are not run. The power shares in the README come from the clock-tree netlist
without parasitics and are estimates.
