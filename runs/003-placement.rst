003: placement after the first timing fixes
===========================================

Synthesis, floorplan and placement of commit 924dab0, made by the CI command
(``.ci/run``, eight threads) in a fresh clone. Between runs 002 and 003 the
reorder buffer drives its macros straight from registers, the bank select is
registered, the sort runs in seven stages (layer pairs of distance 1 and 2
share a stage, distances 4 and 8 get a stage each, and a merged stage makes its
compares at once), and the output flags take their own reset.

.. image:: 003-placement.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Cells after placement
     - 98,728
     - 89,846
   * - Standard-cell area (um2)
     - 13,358
     - 12,856
   * - Utilization at the floorplan / after placement
     - 48.11% / 49.79%
     - 48.08% / 48.19%
   * - SLVT share
     - 7.8%
     - 3.5%
   * - WNS at SS (ps)
     - -267.3
     - -120.0
   * - TNS at SS (ns)
     - -361.6
     - -8.4
   * - Worst hold (ps, SS, ideal clocks)
     - +16.6
     - +16.0

The reorder buffer and the sort no longer fail. What is left, by unit:

::

    unit decode.lane_flags           -90.4    241  from decode.align_steps
    unit reuse.list                  -26.9     95  from top
    unit reuse.queue                 -42.6      3  from port:pa_ready
    unit reuse.slot                  -58.9      9  from port:pa_release
    unit top                        -120.0      2  from port:pa_ready

The worst path still starts at ``pa_ready``, which arrives 400 ps into the
cycle, and runs through 16 cells of credit logic into ``batch_credit``::

    400.0  400.0 v input external delay
      9.9  409.9 v pa_ready (in)
    ...
     25.6  953.6 ^ _153266_/Y (OA21x2_ASAP7_75t_L)
                 953.7   data arrival time
                 833.7   data required time
                -120.0   slack (VIOLATED)

The cause is that the queue's spill decision, and from it the credit, depends
on ``pa_ready`` in the same cycle. The fix is to take ``pa_ready`` into a
register stage at the queue's output, so that the port only steers the
output registers, and to compute the credit from registered queue state. The
same holds for ``pa_release`` into the accepted-unreleased counter, which can
count from a registered copy of the pulse. The decoder's byte alignment misses
by 90 ps from ``align_steps`` into the lane flags and needs one more register
between the alignment and the restart detection. Both changes keep the
latency bound: the bench measures 20 cycles of the 24.

Not run: the clock tree, routing and hold at the fast corner.
