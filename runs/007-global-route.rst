Run 007: the fixes from run 006's sign-off, to global route
=============================================================

The frozen RTL (commit 8451cb2) with the synthesis of ef8ab4a, taken through
synthesis, floorplan, placement, clock tree and global route in
``build/r007`` (``make BUILD=build/r007``), to judge run 006's fixes before
detailed routing. The run is a trial and does not rebuild from any commit:

- Synthesis, floorplan and mesh are those of commit 0a5e327.
- Its stages from placement on read a working copy of ``constraints/func.sdc``
  that left the scan inputs uncut, so that the flow would repair their hold.
  The early sign-off check then failed that copy (``sdc``: the limits give
  the scan inputs no budget in func), and the committed flow repairs that
  hold under the shift constraints instead (``flow/shift_hold.tcl``).
- Its chains were stitched by place alone, before the clock-gate groups of
  commit 0a5e327, and its global route had no shift-mode session.

Run 008 repeats it from the committed files.

What this run changed
---------------------

- Synthesis keeps the flops that follow ``vd_ready``, ``pa_ready`` and
  ``m_axi_arready`` off the leaf gates (ef8ab4a), and maps register arrays
  word by word, so that ``rob.buffer_data[1][0]`` keeps the RTL's name
  (before, ``rob.buffer_data[0][256]``), for sign-off's RTL proof.
- The M8 and M9 mesh has 1.9 um straps of each net every 6 um (run 006:
  1.6 um every 10 um).
- Global route repairs slew and load with margins of 25 and 15%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 006
     - Run 007
   * - Synthesis, cells
     - 96,076
     - 96,990
   * - Placement, ideal clocks: WNS, TNS
     - -17.2 ps, -0.36 ns
     - -19.3 ps, -0.32 ns (94,409 cells, 48.17%, SLVT 3.8%)
   * - Tree built, before repair: setup, hold at FF
     - -295.0, -98.9 ps
     - -149.4, -65.5 ps
   * - After the tree's repair
     - -80.0, -88.3 ps
     - -39.9, -31.3 ps
   * - Hold buffers after the tree
     - 9,109
     - 15,289
   * - Global route: setup, hold
     - -128.1, -72.1 ps
     - -94.0, -29.6 ps
   * - Global route, repaired
     - -80.9 ps (TNS -25.0 ns), -5.8 ps
     - -48.7 ps (TNS -20.6 ns), +6.8 ps
   * - Hold buffers at global route
     - 2,586 (70 minutes)
     - 1,576
   * - Global route overflow
     - 0
     - 0

The tree's unit gates stand 4.5 to 5.6 um from the gclk pin. Port registers
of gclk lie from -11.8 to +24.3 ps of their mean at SS and from -10.3 to
+27.8 ps at FF (run 006: up to +30.8 at FF), those of hclk within 10 ps.
Insertion is 581 ps at SS and 345 ps at FF on average; the worst clock pin
slew is 62 ps at SS.

Of the 15,289 hold buffers after the tree, 10,262 lead to scan inputs
(directly or through other hold buffers), 3,328 to logic, 1,133 to data
inputs and 566 to macro pins. The chains followed place alone, so a shift
often crossed from one gate's branch to another's, and with scan_en left
free during repair those hops are timed. Commit 0a5e327 stitches each chain
along clock-gate groups, which run 008 judges.

Global route used 23.3% of the capacity, with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              720597        315287           43.75%
   M3             1228461        461635           37.58%
   M4             1133824        336773           29.70%
   M5             1369032        177624           12.97%
   M6             1125576        239546           21.28%
   M7             1145877         37671            3.29%
   Total wirelength 1,115,702 um, 114,869 nets routed

Setup repair at global route worked on 433 of 2,165 failing endpoints and
left 1,179. Worst endpoints on the repaired database with the global
route's parasitics:

.. code-block:: text

   _164630_/ENA (ICGx1, leaf gate)          -48.7
   _164631_/ENA (ICGx1, leaf gate)          -43.2
   vd_data[44]/D                            -40.5
   reuse.list.queue_entry[507]/D            -39.6

   Startpoint: m_axi_rvalid (input port clocked by gclk)
   Endpoint: _164630_ (rising clock gating-check end-point clocked by gclk)
        614.5  614.5   clock network delay (propagated)
        440.0 1054.5 ^ input external delay
         26.3 1095.6 ^ input8119/Y (BUFx12f_ASAP7_75t_L)
         43.1 1138.7 ^ _087454_/Y (AND2x6_ASAP7_75t_L)
         12.2 1150.9 ^ _164630_/ENA (ICGx1_ASAP7_75t_R)
        311.8 1200.7   clock network delay (propagated), at the gate
        -27.0 1173.7   clock uncertainty
        -71.5 1102.2   library setup time
               -48.7   slack (VIOLATED)

The worst two are leaf gates whose enables follow ``m_axi_rvalid``, an
input with the 440 ps AXI budget, which the synthesis keeps on the gates
since only the three ready inputs are taken off. A gate's clock pin sees
the edge about 300 ps ahead of its flops, so such an enable has 300 ps
less than the flops' data. The next synthesis should take the cone of
``m_axi_rvalid`` off the gates as well. The data paths from ``vd_ready``
into ``vd_data`` and the list's queue entries miss by about 40 ps.

.. image:: 007-placement.png

Not run
-------

Detailed routing, finish and sign-off: the run is a trial (see above).
