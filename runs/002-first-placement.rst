002: first placement
====================

The first floorplan and placement of the full design, on the netlist of run
001 (``BATCH`` 16), with flow scripts as committed in 4d63c60.

.. image:: 002-first-placement.png

Floorplan: die 274.86 x 185.76 um, core 270.54 x 180.36 um (3:2), 48.11%
starting utilization from 12,535 um2 of cells after the scan swap, 168 um2 of
taps and 10,771 um2 of macros. After placement the utilization is 49.79% with
98,728 cells, and the SLVT share is 7.8%. Scan: 15 gclk chains of 903 to 904
flops and one hclk chain of 449.

Placed timing at SS missed the aim of -44 ps by far:

::

    setup_wns_ps -267.3
    setup_tns_ps -361594.2
    unit reuse.queue                -123.7      5  from port:pa_ready
    unit reuse.slot                  -53.5    159  from port:pa_ready
    unit reuse.sort                  -69.2   1664  from reuse.sort
    unit rob                        -188.8   1028  from rob
    unit rob.banks                  -267.3   1056  from rob
    unit top                        -174.8      5  from port:pa_ready

The worst path runs from ``rob.read_bank`` through the write-buffer and
collision select, 22 levels, into ``wd_in`` of a reorder-buffer macro, and
arrives 1,033 ps against 812 ps required (50 ps of macro setup). The macro
inputs were formed by logic after a register. The fix is in the RTL: every
macro input is driven straight from a register, and the bank select is
registered.

The ``pa_ready`` paths arrive 400 ps into the cycle and still pass through the
credit and spill logic. The fix is a registered ``pa_ready`` boundary in the
slot-reference queue, so that the port only steers its output registers.

The sort misses by up to 69 ps on 1,664 endpoints at two compare-exchange
layers per stage. As the plan requires, a layer pair that misses is split into
more stages rather than moved to SLVT.

Global placement gave -225.6 ps and -267.3 ps on two runs of the same
floorplan, so one placement is not a precise measure of a change. A lower
target density (0.43) gave -258.9 ps and worse TNS, so the flow keeps 0.53.
Global routing, the clock tree and IR drop were not run.
