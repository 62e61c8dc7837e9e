Grunion-VRU integration notes
=============================

Grunion-VRU is one flat hard block, ``grunion_vru``, in ASAP7. The GPU has two
of them, one for each geometry front end. Each reads index buffers from L2 over
its own AXI4 read port and feeds its own shader front end (``vd_*``) and
primitive assembly (``pa_*``). Software programs it over AHB-Lite. The ports,
registers and stream rules are given in the Grunion-VRU interface, and the
sizes and budgets in the Grunion-VRU specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
     - Requirement
   * - ``gclk``
     - AXI, both streams, ``pa_release`` and the data path
     - 1.125 GHz. Keep it running between draws, since the unit's own gates
       hold idle power down.
   * - ``hclk``
     - AHB-Lite and ``irq``
     - 400 MHz, asynchronous to ``gclk``
   * - ``grst_n``
     - gclk domain, active low, asynchronous assertion
     - At least 8 hclk cycles (20 ns) low with both clocks running. Must also
       reset the AXI interconnect that serves this port.
   * - ``hrst_n``
     - hclk domain, active low, asynchronous assertion
     - At least 8 hclk cycles (20 ns) low with both clocks running

Either reset may come alone. Their effect on the other domain is given in the
Grunion-VRU interface, section Resets. Note that the unit relies on the
interconnect's reset. After a gclk reset it reuses every AXI ID at once, so a
read beat from a burst issued before that reset must never arrive after it.
The block synchronizes both resets itself, and the integrator adds no
synchronizer.

AXI port
--------

The port issues INCR bursts of 32-byte beats, at most 16 beats, never crossing
a 512-byte boundary, with ``arcache`` 0011 and ``arprot`` 000. It has up to 16
bursts outstanding, one on each ID. The interconnect may return bursts on
different IDs in any order and interleaved, and it must keep beats in order
within an ID and return every beat of a burst, including after an error
response. ``m_axi_rready`` can be low for long stretches, while the decoder is
stopped by credit.

Port budgets
------------

Each budget is the outside delay, input and output alike, counted from the
mean clock arrival at the block's port registers. The registers of each clock
sit within 30 ps of that mean at every corner. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver, and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Edge
   * - ``m_axi_*``
     - gclk
     - 440 ps
     - North
   * - ``vd_*``
     - gclk
     - 320 ps
     - East
   * - ``pa_*``
     - gclk
     - 400 ps
     - East
   * - ``ahb_*``, ``irq``
     - hclk
     - 1.1 ns
     - West
   * - ``scan_*`` (shift mode)
     - gclk, hclk
     - 2.0 ns
     - West

Every output comes from a register. The streams need no gap between draws, and
either may be stalled for any time without loss. A long ``vd_ready`` stall
stops ``pa_*`` too, once the unique-vertex list holds 1,024 slots, because the
unit never overwrites a vertex that the shader has not received.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - ``m_axi_ar*``, ``m_axi_r*``
     - 336
   * - East
     - ``vd_*``, then ``pa_*`` below them
     - 458
   * - West
     - ``ahb_*``, ``irq``, ``gclk``, ``hclk``, ``grst_n``, ``hrst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 132

The R-channel pins are spread above the reorder buffer, west of the north
edge's centre. Signals use M1 to M7 only.

Power grid and bumps
--------------------

The block has one supply, VDD and VSS, on M1 and M2 rails, M5 and M6 straps,
sparse M7 straps and an M8 and M9 mesh. M8 and M9 carry power only. The grid
assumes package bumps straight over the block on a 50 um grid, VDD and VSS in a
checkerboard, each feeding the M9 straps under a 20 um pad.

The block's static drop limit is 2.4% per rail at its measured full-load power,
which is the requirement's 3% at 1.25 times full load. That figure is the whole
budget from the bumps to the cells. If the chip puts any grid or redistribution
between the bumps and the block, its drop adds to the block's, and the budget
has to be shared out between them.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - gclk 1.125 GHz, hclk 400 MHz
   * - ``shift``
     - 1
     - 1
     - Both at 100 MHz

There are 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
are on ``gclk`` and chain 15 on ``hclk``, and no chain mixes clocks. The chains
invert between cells. ``scan_en`` is also the test enable of every clock gate.
``test_mode`` makes the reset pins drive the flops directly, in place of the
reset synchronizers, whose flops are not on any chain. In functional use, tie
``scan_en``, ``test_mode`` and ``scan_in`` low.

Hand-off views
--------------

``make finish`` builds the views from a clean checkout with the installed
tools, into ``build/grunion_vru``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``6_final.gds``
     - Final layout of ``grunion_vru``. The fakeram macros have no layout in
       the kit and stay empty cells of their names.
   * - LEF
     - ``grunion_vru.lef``
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - ``grunion_vru_ss.lib``, ``grunion_vru_ff.lib``
     - Timing views at the slow and fast corners, each written in a session of
       its own and from the SDC without its driving cell
   * - Netlist
     - ``6_final.v``
     - Final Verilog netlist, scan included, without fill and tap cells
   * - SPEF
     - ``6_final.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so one
       file serves both corners.
   * - SDC
     - ``6_final.sdc``, ``constraints/shift.sdc``
     - The ``func`` constraints as the flow last read them, and the ``shift``
       constraints

Status
------

Nothing in this note is signed off. The first whole sign-off run was made on
the GDS of run 006 (the record of run 006 in the runs folder) and ended
open: it misses setup, hold, slew, IR drop, routing, DRC, LVS and the RTL
proof. The hand-off views of that run
(GDS, DEF, netlist, SPEF, SDC, LEF and a Liberty view for each of SS and FF)
are for trial integration only. The budgets here are the specification's
targets, not measured results, and the power and IR figures of the
specification are estimates that rest on the typical-only SRAM views.
