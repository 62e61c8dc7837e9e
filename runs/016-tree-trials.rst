Run 016: clock pin slew and trims, tree trials on run 015's placement
=====================================================================

The RTL of release 1.0 (commit 128e966). Run 014's sign-off failed its
clock pin slew (100.2 ps at TT against 60 ps, 28 pins) and its shift hold
at FF (-3.9 ps), and held 149 delay cells in the tree against the target
of 60. This run traced the three and tried two tree stages on the
placement of runs 014 and 015 (the build folder held run 015's
``1_synth.v``, ``2_floorplan.odb`` and ``3_place.odb``, equal byte for byte
to run 012's), each through the tree stage, and the first two through
global route. Neither was routed.

What run 014's sign-off read
----------------------------

Sign-off's per-pin figures (its TT timing facts) were read beside run
014's final database. The 28 pins lay on three nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pins
     - Furthest pin from the driver
     - Worst slew at TT
     - Cause
   * - ``clock_split_net_16``
     - BUFx24 clone
     - 15
     - 61.0 um
     - 100.2 ps
     - The split took the half of a 30-pin leaf furthest from its driver
       by distance alone: pins at x = 54 to 62 um and at 164 to 171 um,
       on both sides of the driver at 150 um, with the clone between
       them at 110 um.
   * - ``clock_trim_net10446``
     - BUFx16f trim
     - 6
     - 61.4 um
     - 64.5 ps
     - The resizer placed the trim 55 um from the six registers that it
       drove.
   * - ``clknet_leaf_10__084001_``
     - BUFx16f leaf buffer
     - 30
     - 36.3 um
     - 68.1 ps
     - A leaf wider than the builder's 45 um cluster diameter allows for.

The tree stage had passed all three: its placement estimate gives every pin
of a net the driver's slew (14.1 ps at SS on the first net), since it
carries no wire slew to the pins. Over all of run 014's register clock
nets, sign-off's worst pin by the distance of the furthest pin from the
driver:

.. list-table::
   :header-rows: 1

   * - Furthest pin
     - Nets
     - Worst pin at TT
   * - under 10 um
     - 499
     - 38.7 ps
   * - 10 to 20 um
     - 289
     - 54.2 ps
   * - 20 to 30 um
     - 99
     - 57.7 ps
   * - 30 to 40 um
     - 28
     - 68.1 ps
   * - 40 um and more
     - 14
     - 100.2 ps

The shift hold miss (``scan_in[14]`` to ``rob.buffer_data[1][237]/SI``)
had its capture clock through ``clkbuf_leaf_4__084060_``, 70.4 ps of delay
at FF where the other leaves of that path's tree took about 22 ps, behind a
branch net 108 um long. The shift stage had left this input at +10.0 ps at
FF with its 20 ps margin; the routed layout read -15.0 ps before the ECO.

Trial a (flow of 17fb311)
-------------------------

Register clock nets are judged by distance beside the slew: a net with a
pin more than 28 um from its driver, or slower than 60 ps at SS, is cut
where its pins cluster (the cut that leaves the smaller of the two runs'
reaches smallest), the further run moves to a BUFx24 clone fed from the
driver's input, and each buffer moves to the centre of what it drives; a
slow net within reach is halved. Trims are inserted at the centre of their
loads. The scan inputs take 40 ps of hold margin in the shift stage.

A first version split with the sum of the two runs' boxes as the cost,
which cut single pins off most nets, and once put a fetch register at
633.7 ps at SS; slow nets are halved since. A small gate that drives its
registers itself (ICGx2) stayed slow through four rounds of splits, so
ICGx1 to ICGx3 gates on slow nets take an ICGx4 since.

.. code-block:: text

   cts: tree round 1, 43 leaf nets split, 17 buffers moved to the centre of their pins, 10 single clock pins get a BUFx24 beside them
   cts: tree, 0 clock nets still wide or slow after legalization
   cts: 151 trim buffers on port leaves, 25 port leaves late by over 30.0 ps
   before repair: ss setup worst slack -158.6 ps, total negative slack -76668.0 ps
   after repair: ss setup worst slack -13.0 ps, total negative slack -202.2 ps
   after repair: ff hold worst slack 9.2 ps, total negative slack 0.0 ps
   global route: ss setup worst slack -55.8 ps, total negative slack -11178.0 ps
   global route, repaired: ss setup worst slack -5.2 ps, total negative slack -20.8 ps
   global route, repaired: ff hold worst slack -0.8 ps, total negative slack -0.8 ps

The tree held 1,015 buffers (934 BUFx16f, 81 BUFx24) and 167 delay cells,
87 of them BUFx16f in the trims' chains: a trim that drives a leaf's 30
registers may not be weaker than a BUFx16f under the 40 ps edge limit.

Trial b (flow of b05d27b)
-------------------------

A port leaf whose buffer drives only its registers takes its trim ahead of
the buffer's input, on a net of one pin, where the edge may reach 90 ps.
Everything else as in trial a.

.. code-block:: text

   cts: 79 trim buffers on port leaves, 26 port leaves late by over 30.0 ps
   cts: trims, 0 clock nets still wide or slow after legalization
   before repair: ss setup worst slack -147.6 ps, total negative slack -69966.5 ps
   after repair: ss setup worst slack -13.4 ps, total negative slack -228.8 ps
   after repair: ff hold worst slack 9.5 ps, total negative slack 0.0 ps
   global route: ss setup worst slack -90.1 ps, total negative slack -15773.7 ps
   global route: ff hold worst slack -8.2 ps, total negative slack -47.2 ps
   global route, repaired: ss setup worst slack -8.7 ps, total negative slack -62.3 ps
   global route, repaired: ff hold worst slack 2.4 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - After the tree stage, SS, placement estimate
     - Run 014
     - Trial a
     - Trial b
   * - Mean gclk insertion
     - 466.4 ps
     - 471.1 ps
     - 471.7 ps
   * - Port registers of gclk around the mean
     - -35.3 to +37.4 ps
     - -36.4 to +20.6 ps
     - -37.5 to +26.1 ps
   * - Worst register clock pin
     - 65.3 ps
     - 59.8 ps
     - 59.8 ps
   * - Tree buffers
     - 983
     - 1,015
     - 1,015
   * - Delay cells
     - 149
     - 167
     - 93 (61 HB cells)
   * - Hold buffers after the tree
     - 5,343
     - 5,398
     - 5,701
   * - Hold buffers after global route
     - 5,672
     - 6,271
     - 6,284

Of trial b's 93 delay cells, 65 drive a leaf buffer's input, 17 drive
another trim, 3 drive a unit or leaf gate, and 8 drive registers (a leaf
whose driver is a gate, or a net that also has other loads); 79 are
port-leaf trims, and the other 14 move the root's small groups and the
units.
The target of 60 would need the trims one level higher, ahead of a gate
or a branch whose leaves are all early; that was not tried.

Both trials hold more hold buffers than run 014 after global route, most
of the rise on data inputs (run 014: 3,608; trial b: 4,051) and scan
inputs (232 and 495). That was not traced.

Trial b's flow is the one that the release build (run 017) ran.
