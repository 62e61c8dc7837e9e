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
     - gclk domain, active low, asynchronous assertion and release
     - At least 8 hclk cycles (20 ns) low with both clocks running. Must also
       reset the AXI interconnect that serves this port, and reach primitive
       assembly, which must send no ``pa_release`` for a batch accepted before
       the reset. The unit counts every pulse however late, so such a pulse
       would free the slots of a batch sent after the reset while primitive
       assembly still reads them, and new vertices would overwrite them.
   * - ``hrst_n``
     - hclk domain, active low, asynchronous assertion, release just after a
       rising ``hclk`` edge (AHB-Lite HRESETn)
     - At least 8 hclk cycles (20 ns) low with both clocks running. The
       release is timed as an AHB input (1.1 ns budget), since it takes the
       ``hclk`` logic out of reset at the next edge.

Either reset may come alone. Their effect on the other domain is given in the
Grunion-VRU interface, section Resets. Note that the unit relies on the
interconnect's reset. After a gclk reset it reuses every AXI ID at once, so a
read beat from a burst issued before that reset must never arrive after it.
The block synchronizes both resets itself, and the integrator adds no
synchronizer. ``hrst_n`` comes from the AHB-Lite system's own HRESETn, which
that system already releases in step with ``hclk``.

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

Every output comes from a register, except ``vd_data``, ``vd_count``,
``vd_slot`` and ``vd_last``, which come through a three-way mux whose select
is a register. The streams need no gap between draws, and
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

The views are built from the final database that ``make finish`` leaves in
the build folder, and they are never committed. ``make handoff`` writes them
into ``handoff`` inside that folder, and ``make handoff-check`` reads each of
them back. For run 012 we ran, in the checkout that built it::

    make handoff THREADS=2
    make handoff-check THREADS=2

The timing models and the figures below them come from a later build of
the views of run 012's final layout with the scripts of this checkout
(``scripts/handoff`` and ``scripts/handoff_check`` on four threads).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``grunion_vru.gds``
     - Final layout. The fakeram macros have no layout in the kit and stay
       empty cells of their names.
   * - LEF
     - ``grunion_vru.lef``
     - Abstract of 281.34 x 190.08 um. Signal pins on M4 and M6 on the east
       and west edges and on M5 on the north edge, VDD and VSS on the M8 and
       M9 straps, obstructions over the whole die on M1 to M7.
   * - Liberty
     - ``grunion_vru_<mode>_<corner>_late.lib``,
       ``grunion_vru_<mode>_<corner>_early.lib``
     - Timing models of ``func`` and ``shift`` at SS and FF. The late model
       serves the max paths and the early model the min paths (OpenSTA's
       ``read_liberty -max`` and ``-min``). Both hold the same setup and
       hold arcs.
   * - Netlist
     - ``grunion_vru.v``
     - Final netlist, scan included, without fill and tap cells
   * - SPEF
     - ``grunion_vru.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so one
       file serves both corners.
   * - SDC
     - ``grunion_vru_func_ss.sdc``, ``grunion_vru_func_ff.sdc``,
       ``grunion_vru_shift_ss.sdc``, ``grunion_vru_shift_ff.sdc``
     - The project's constraints of each mode with every port delay as a
       number, one file for each corner

The port budgets count from the mean clock arrival at the block's registers,
which the project's SDC finds on the layout through the sign-off
installation. The hand-off SDC needs no such file. Each delay is the budget
plus the arrival at the register nearest the mean, late for ``-max`` and
early for ``-min``, and an output delay takes the arrival off instead. That
arrival differs by about 200 ps between SS and FF, so no single number
serves both corners, and each mode has one SDC for each corner. The first
lines of every file name the database and its hash, and every budget and
exception keeps its comment. For run 012 the arrivals were:

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Reference register
     - Late
     - Early
   * - gclk, SS
     - ``reuse.list.queue_entry[469]``
     - 558.17 ps
     - 475.53 ps
   * - gclk, FF
     - ``reuse.list.queue_entry[587]``
     - 334.85 ps
     - 287.80 ps
   * - hclk, SS
     - ``command_queue.entry[2][59]``
     - 169.61 ps
     - 138.53 ps
   * - hclk, FF
     - ``command_queue.entry[2][19]``
     - 97.39 ps
     - 81.64 ps

Both modes give the same registers and arrivals. Note that the kit's clock
gates carry a ``when`` condition on their CLK to GCLK fall arc. With
``scan_en`` held at 1, OpenSTA drops that arc, so every flop behind a gate
loses its clock in scan shift (on run 006 this gave 74 ps more hold slack and
174 ps more setup slack at SS than sign-off's figures). The hand-off and the
flow's shift hold session therefore read copies of the SEQ libraries without
that condition (``scripts/clock_gate_liberty``), and the sign-off run's
arrivals and slacks then come out.

The LEF writer puts every supply shape of M1 to M9 into VDD and VSS and
obstructs M8, M9 and the implant layers as well. The supply pins are cut
down to their M8 and M9 shapes, where the bumps land, and the obstructions
are replaced by one rectangle over the die on each of M1 to M7, as the kit's
macros have them.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` removes the SDC's derates while it writes, so its
model holds nominal delays with the clock tree folded into every setup and
hold arc. Release 1.0's SS model (run 012) therefore read 48.3 ps better
than flat timing at input setup, and its single clock-to-output table
served hold as well, up to 278 ps optimistic at the ``vd_data`` outputs. The read-back
compared only the worst slack of all inputs or all outputs, which hid the
latter.

``make handoff`` now keeps that model as a draft only. It times the draft
in a wrapper that instantiates the block once, with the hand-off SDC of the
same mode and corner, and compares every port with the flat netlist. Each
setup and hold arc, and each clock-to-output table, is then moved so that
every port, check and transition gives the flat slack less 0.05 ps. The
late model takes the setup side of the clock-to-output tables and the early
model the hold side. The load-dependent part of each table takes the cell
derate of the SDC.

Use the models as follows:

- They carry the block's own derates (5%, and 10% on the SRAM macros), so the
  block instance takes no further derate at the top
  (``set_timing_derate -cell_delay 1.0`` on it). A derate applied on top
  only adds pessimism.
- They equal flat timing with the SDC's ``BUFx4_ASAP7_75t_R`` driver and
  10 fF load. The setup and hold arcs are scalars, so an input transition
  slower than that driver's is not covered.
- Where a port has arcs to two clocks (``grst_n`` and ``hrst_n``), its
  worst flat slack bounds all of them, and those arcs are only made more
  pessimistic.
- The falling edge of ``grst_n`` and ``hrst_n`` asserts the resets
  asynchronously under a ``set_max_delay`` bound alone and has no arc in
  the models. Flat timing gives 842.9 ps of slack or more there.
- The clock tree path arcs (insertion delay) stay nominal and are for
  information only.

Read-back
~~~~~~~~~

The check reads every view with a tool that uses it and fails on a missing or
unreadable view, a session that does not finish, or a figure out of
tolerance:

- GDS in KLayout: one top cell, ``grunion_vru``, of the die's size.
- LEF and Liberty in OpenROAD, with a wrapper netlist that instantiates the
  block once. The abstract is read back from the database, not from the
  file. All 926 signal pins match the netlist's ports and lie on their
  edges on M1 to M7, VDD and VSS lie on M8 and M9 alone, and the
  obstructions cover the die on M1 to M7. Every output has a
  clock-to-output arc in ``func``, except ``scan_out`` and the tied AXI
  attributes (``m_axi_arburst``, ``arcache``, ``arlock``, ``arprot``,
  ``arqos`` and ``arsize``). In ``shift`` every ``scan_in`` has a setup arc
  and every ``scan_out`` a clock-to-output arc. The late and early models
  and both corners of a mode hold the same arcs, and each model names the
  signed database. The SDC of each mode and corner then times the ports
  through the two models, with the block instance not derated.
- Netlist, SDC and SPEF in OpenSTA at SS and FF in both modes, compared with
  the sign-off run on the same database (the SDC's hash must match). The
  tolerance is 2 ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
     - Setup to outputs
     - Hold to outputs
   * - ``func``, SS
     - 2.5 ps
     - 13.7 ps
     - 6.9 ps
     - 108.2 ps
   * - ``func``, FF
     - 189.4 ps
     - 0.7 ps
     - 229.8 ps
     - 50.4 ps
   * - ``shift``, SS
     - 7,523.6 ps
     - 9.4 ps
     - 7,523.6 ps
     - 142.4 ps
   * - ``shift``, FF
     - 7,654.4 ps
     - 0.7 ps
     - 7,654.4 ps
     - 69.9 ps

Every figure equals the sign-off run's to 0.1 ps.

The models are compared with flat timing at every port with loads, check
(setup or hold) and transition. The check fails where a model's slack
exceeds the flat one by more than 0.01 ps, where a model lacks an arc that
flat timing has, or where a model's worst slack at the inputs or the
outputs lies more than 2 ps from the flat one. Ports held by
``set_case_analysis`` are left out. On run 012 the largest difference,
model minus flat, is -0.05 ps in every mode, corner, check and direction,
so no arc is optimistic, and the most pessimistic is -1.3 ps (``func`` at
SS). The worst slacks are:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, inputs
     - Hold, inputs
     - Setup, outputs
     - Hold, outputs
   * - ``func``, SS
     - 9.5 (9.5) ps
     - 29.4 (29.4) ps
     - 6.9 (6.9) ps
     - 108.1 (108.2) ps
   * - ``func``, FF
     - 189.3 (189.4) ps
     - 3.2 (3.2) ps
     - 229.7 (229.8) ps
     - 50.3 (50.4) ps
   * - ``shift``, SS
     - 7,554.6 (7,554.6) ps
     - 9.3 (9.4) ps
     - 7,523.5 (7,523.6) ps
     - 142.4 (142.4) ps
   * - ``shift``, FF
     - 7,678.5 (7,678.6) ps
     - 2.6 (2.6) ps
     - 7,654.4 (7,654.4) ps
     - 69.8 (69.9) ps

The flat figure is in parentheses. A truncated abstract
(tests/cases/handoff_truncated_lef) makes the check fail, and so does a
late SS model of ``func`` whose setup arc at ``m_axi_rdata[26]`` is 1 ps
optimistic (tests/cases/handoff_optimistic_model), at 0.95 ps.

Power and IR drop
-----------------

The figures below come from run 012's final netlist with its extracted
parasitics and the testbench's activity, at the typical corner. They rest on
the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Macros
     - Share of full load (standard cells)
   * - Full load (one 16-bit beat a cycle, about half unique)
     - 60.6 mW
     - 31.7 mW
     - 100%
   * - Quarter load (one beat every four cycles)
     - 22.6 mW
     - 28.2 mW
     - 37.3%
   * - Idle (clocks running, no draw)
     - 1.2 mW
     - 1.3 mW
     - 1.9%

No macro enable is asserted at idle. Sign-off's static analysis at the
workload's 101.9 mW, with the macros counted as the specification gives
them, drops 14.8 mV (2.11%) on VDD and 11.6 mV (1.66%) on VSS, which is
2.63% and 2.08% at 1.25 times full load against the 3% limit.

Status
------

The block is signed off on run 012's final layout: ``make signoff`` from a
clean checkout (RTL of commit 128e966, flow of commit 75e3f20) ended
``SIGNOFF PASS`` with no open item. Its thin margins are setup at SS
(+2.5 ps), hold at FF (+0.7 ps, list row to a list macro's write data) and
the gclk port registers (35.6 ps from the mean at SS, inside sign-off's
44.4 ps but over the specification's 30 ps). The hand-off views above were
built and read back from that layout, and the read-back passes.
The budgets here are the specification's targets, not measured
results.
