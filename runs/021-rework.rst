Run 021: release 1.2, the routed layout reworked and routed again
=================================================================

The RTL of commit f9f3ff6, as in run 020, with the flow of commit 2afca99.
Run 020's sign-off missed setup on the R data inputs, behind hold buffers
chosen on the tree stage's wire estimate, the gclk port register band on
the R capture registers and on early ``pa_data`` and slot-reference queue
leaves, hold by 0.3 ps, and the slew limit on one net. This run adds three
things to the flow after the detailed route:

- A rework stage (``flow/rework.tcl``) on the routed database and its
  extraction takes hold buffers off each input that misses 40 ps of setup
  at SS while hold at every corner stays at 15 ps or more, puts a delay
  buffer ahead of each leaf buffer whose port registers come over 38 ps
  before the gclk mean, and buffers the nets over their slew limit. The
  whole design is then routed again from its guides
  (``flow/eco_route.tcl``, make step ``5_rework.odb``).
- The ECO (``flow/eco.tcl``) speeds the clock path above a late port
  register that has no delay chain, follows each missing endpoint's worst
  hold path through gates of several inputs, and gives a macro whose
  inputs still miss hold an earlier clock or a later launch by flavours on
  the cells above the clock pins. Its port register steps aim at 29 ps,
  and its setup repair reaches 100 ps.
- The make rules run the rework and its route as steps of their own
  between ``route`` and ``eco``.

``make THREADS=8 ROUTE_THREADS=10 finish`` built it in a clean checkout,
from an empty build folder: through the rework's route at the flow of
commit 882e840, and the ECO and finish again at 2afca99, whose only change
is the ECO's setup reach (the first ECO, with a reach of 50 ps, was
stopped as soon as it reported setup beyond it). The stages before the
rework gave run 020's figures to the tenth of a picosecond (placement
-72.2 ps, 71 trims, global route -73.6 ps and +8.5 ps), though the
detailed route's passes differ from run 020's.

A first form of this run, on another machine in an earlier session,
reworked run 020's own routed database; its logs did not survive, and the
figures below are all from this build. Its incremental route of the
touched nets alone among the old wires went over the whole die in each
pass, about 20 minutes each at 44 GB, left 3,390 violations after the
second pass and stopped at DRT-1231; that is why the rework's route takes
the whole design again from its guides.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis to global route
     - 71
     - as run 020: 96,301 cells; setup -72.2 ps on the placement estimate;
       71 trims; setup -73.6 ps (TNS -0.88 ns) and hold +8.5 ps at FF after
       the global route's repair
   * - Detailed route
     - 83.1
     - 0 violations after seven passes (33,185, 4,607, 3,149, 79, 5, 5, 0)
       in 77.5 minutes on ten threads, at most 45.2 GB; extracted, setup
       -89.0 ps at SS and hold -10.3 ps at FF
   * - Rework, edits
     - 1.7 (after loading the extraction)
     - 89 hold buffers off the 147 inputs under 40 ps of setup
       (``fetch.capture_data[162]``: one off, setup 39.2 to 82.6 ps, hold
       63.9 to 43.5 ps before routing); BUFx4 trims ahead of two leaf
       buffers of the out unit, whose 24 port registers each came from
       55.5 and 54.4 ps to 32.8 and 33.5 ps from the mean; 24 slew buffers
       on 18 nets; 103 nets touched; setup -24.1 ps at SS and hold -10.3 ps
       at FF before routing
   * - Rework, route
     - 77.5
     - every net routed again from its guides: 0 violations after eight
       passes (33,149, 4,556, 2,852, 73, 3, 1, 1, 0) in 71.9 minutes on ten
       threads, at most 45.0 GB; extracted, setup -68.7 ps at SS and hold
       -10.3 ps at FF
   * - ECO
     - 22
     - port registers from 52.9 to 35.8 ps from the mean (two SLVT delay
       buffers above ``reuse.last_accepted``, four faster cells above the
       R capture registers, three slower leaf buffers); 44 cells faster
       for setup, 386 slower for hold, 10 clock cells above the spill and
       list macros and their launching registers, 11 slower after those;
       449 cells in all, no wire changed; setup +7.0 ps at SS, hold -2.6 ps
       at FF (TNS -7.5 ps), 16 pins over the slew limit
   * - Finish
     - 12
     - GDS, views and the layout picture

.. image:: 021-final.png

What the rework and the second route did
----------------------------------------

- Setup. The rework cleared the R data inputs: no ``m_axi_rdata`` path is
  among the misses after the second route. Its estimate before routing,
  -24.1 ps at SS, became -68.7 ps once routed and extracted, on 75
  registers of the reorder buffer's write data (``rob.bank_write_data``,
  ``rob.buffer_data``), all behind the always-on register
  ``clocks.front_clock_on``, whose select net fans out through four
  buffers to 46 AOI22 gates. The ECO's faster flavours on 44 cells of
  those paths brought setup to +7.0 ps at SS.
- Slew. The same select net was the first route's one slew miss: 21 pins
  at up to 360 ps at FF behind ``place6043`` (BUFx10, 50 loads). The
  rework's repair put a BUFx24 (``wire18351``) on 46 of the loads and
  judged it on the wire load model, since the new net had no parasitics,
  and read 0 pins over. Routed again, the BUFx24's net spans about 30 um
  and leaves 16 pins at up to 329.2 ps against 320; the driver is already
  SLVT, so the ECO has no faster flavour for it.
- Hold. Four scan inputs remain under 0 at FF in both modes, each fed
  straight from a neighbour flop's QN with no cell between: the worst,
  ``reuse.queue.queue_entry[475]/SI`` at -2.6 ps, sits below the leaf that
  the rework's BUFx4 trim made 39 ps later at FF, while its launching flop
  ``queue_entry[276]`` hangs below a leaf without such a trim. The rework's buffer for a register fed straight from
  a register ran before the trims and looks at D pins only.
- Macro inputs. The spill macros' write data inputs, the ECO's worst
  hold in the first form of this run, rose from -3.0, -0.1 and -0.7 ps to
  +2.1, +3.3 and +6.2 ps at FF by SLVT flavours on the sharpening and tap
  buffers above their clock pins and slower leaf buffers above their
  launching registers.
- Port registers. 35.8 ps from the mean at FF
  (``fetch.capture_data[215]``), inside sign-off's 44.4 ps and outside
  the specification's 30 ps. The ECO's steps stopped there: the earliest
  registers stay at -33 ps, and a faster cell above the late capture
  registers moves them too.

Sign-off
--------

``make signoff`` in a clean checkout of commit 2afca99, with its build
folder linked to this run's, found every stage up to date and ended:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1658 s
         fail slew/func/FF: 16 pins over; worst _141389_/B1 0.3292 ns (at most 0.32)
         fail slew/shift/FF: 16 pins over; worst _141389_/B1 0.3292 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 1663 s
         fail hold/func/FF: -0.002646 ns (at least 0), reuse.queue.queue_entry[276]$_DFFE_PP_/QN
              to reuse.queue.queue_entry[475]$_DFFE_PP_/SI; 4 of 35348 endpoints miss
         fail hold/shift/FF: the same path; 4 of 35093 endpoints miss
   FAIL  clocks       16 of 17 items passed, 2586 s
         fail pending/*: nothing fails under the pending row grunion_vru:clocks: remove the row
   SIGNOFF FAIL grunion_vru (not signed off): 25 passed; failed: clocks; open: slack, electrical

The clocks row of the pending list, written for run 020, is removed: every
item of that check passed. Every other check passed, the bench (16 of 16,
latency 22 cycles at worst), gate-level runs (24 of 24), mutants (26 of 30
and 17 of 20, the same survivors as run 020), coverage, equivalence, the
reset crossings, DRC, LVS, routing, IR and the lock among them. The
project's own checks: IR maps 1.92% on VDD and 1.70% on VSS (2.40% and
2.13% at 1.25 times; estimates), idle 1.9% and quarter 36.5% of full load
(estimates), no macro enable at idle, scan shift of 16 chains and 16,645
flops, SLVT 4.7%, the clock gate check passed, and the clock report failed
on 86 delay cells against 60. The final layout holds 7,091 hold buffers,
1,725 of them on input ports (1,814 in run 020).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020 (sign-off)
     - Run 021 (sign-off)
   * - Setup at SS
     - -86.5 ps
     - +7.0 ps
   * - Hold at FF
     - -0.3 ps
     - -2.6 ps
   * - gclk port registers from the mean
     - 50.7 ps at SS
     - 35.2 ps at SS, 31.0 ps at TT, 35.7 ps at FF
   * - Clock pin slew at TT
     - 47.1 ps
     - 48.5 ps
   * - Pins over the slew limit at FF
     - 22 (333.6 ps)
     - 16 (329.2 ps)
   * - Mean gclk insertion at SS
     - 409.1 ps
     - 410.7 ps
   * - Clock tree power at full load (estimate)
     - 15.70 mW
     - 15.75 mW

.. image:: 021-clock-tree.png

.. image:: 021-ir-VDD.png

.. image:: 021-ir-VSS.png

``signoff run --release`` and the hand-off read-back were not run, since
the layout does not pass.

What the next layout needs
--------------------------

Both misses come from the rework's edits, which the second route then
judged for the first time. Commit 71f0802 changes the rework for the next
layout:

- Its direct-register hold step runs after the trims and the slew
  buffers, on scan inputs as well as D pins, and takes registers below a
  trimmed leaf under 20 ps (6 ps elsewhere): the four scan inputs that
  missed read 13.9 to 15.6 ps before this run's second route.
- A net over its slew limit with more than 12 loads is split by location
  into groups, each behind a BUFx12f at its centre, before the resizer
  repairs the rest.

Only the rework's edit of that commit was run, on this run's first route
in a scratch folder: ``net6042``'s 49 loads went into 5 groups of up to
10, the resizer then found no pin over, and 6 scan inputs took a buffer,
``queue_entry[475]``, ``queue_entry[361]`` and ``pa_data[116]`` among
them; the fourth miss, ``reuse.list.short_count[359]/SI``, lies below an
untrimmed leaf and read over 6 ps there, so it took none. The second route,
the ECO and sign-off of that edit were not run.
