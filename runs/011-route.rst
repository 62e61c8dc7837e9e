Run 011: port budgets from sign-off's reference register, and the ECO
=====================================================================

The RTL of commit 128e966 and the flow of commit cc9b8c2 up to detailed
route, commit 68ae011 for the ECO and after. Synthesis, floorplan,
placement and the tree are run 010's: their inputs are unchanged by
content, so the build folder ``build/r011`` started from copies of run
010's stage outputs with the stage stamps rewritten to the new folder, and
``make BUILD=build/r011 THREADS=8 ROUTE_THREADS=12 route`` began at the
shift-hold stage. A second build of the same commits from a clean checkout
(``build/grunion_vru`` of a fresh worktree) runs beside it to show that one
``make signoff`` rebuilds the layout.

What this run changed
---------------------

- Every stage that repairs or reports on parasitics reads its SDC after
  them (commit cc9b8c2, ``flow/port_reference.tcl``). The SDC's port
  budgets count from the register that ``at_mean_arrival`` finds nearest
  the clock's mean at the moment the SDC is read. The global route, ECO
  and finish stages had read it before any wire had parasitics, so in run
  010 the flow launched the inputs from
  ``reuse.queue.spill_read_pointer[4]``, whose midway arrival at SS lay
  22.6 ps before the mean once the layout was extracted (456.2 ps early,
  533.6 ps late), while sign-off, reading the SDC on its own extraction,
  took ``rob.flag_groups[6].group_present[1]`` at the mean (476.2 ps early,
  558.8 ps late). On run 010's final layout, an SS session that reads the
  SPEF first picks sign-off's register, and a session of both corners picks
  ``reuse.list.staging[422]``, 0.2 ps from the mean at both.
- The ECO brings port registers within the clock band (commit 68ae011):
  a subtree whose port registers lie more than 35 ps from their clock's
  mean, at SS or FF, and that hangs below a chain of the tree builder's
  delay buffers, gets the SLVT cell of the same size on those buffers, one
  at a time from the top, while its port registers come nearer the mean.
  The flavours share one layout, so no wire changes. A first version
  removed buffers instead, and stopped in the incremental global route
  (GRT-0703, no route segment at the merged net's new pin).

The two changes were tried on run 010's routed database before this run
reached its ECO. With the SDC read after the SPEF, the ECO's own timing
equals sign-off's on that layout, where it had read 25 ps easier:

.. code-block:: text

   eco: gclk port registers up to 49.3 ps from the mean (fetch.capture_valid$_SDFF_PN0_ at ss)
   routed, extracted: ss setup worst slack -50.6 ps, total negative slack -283.0 ps
   routed, extracted: ff hold worst slack -5.0 ps, total negative slack -30.0 ps

(sign-off on the same design: -50.7 ps, -5.0 ps, 49.3 ps). The port
register balancing then gave six of the 19 delay buffers above the fetch
unit's register gate, and two of ten above the front gate, the SLVT cell
(about 2.4 ps each at SS), and the worst port register of that subtree
went from 49.3 to 34.7 ps, in 75 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010
     - Run 011
   * - Shift hold after the tree, SS and FF: before, repaired
     - -55.5 and -17.3 ps, +24.7 and +4.6 ps (13 buffers)
     - -30.9 and -0.6 ps, +24.7 and +4.6 ps (13 buffers)
   * - Global route: wire length, M2 and M3 use, overflow
     - 1,265,671 um, 54.4% and 43.3%, 0
     - the same
   * - Global route: setup, hold
     - -65.8 ps (TNS -11.9 ns), -20.1 ps
     - -65.8 ps (TNS -17.7 ns), -9.9 ps
   * - Global route, repaired: setup, hold
     - -4.8 ps (TNS -0.04 ns), -0.5 ps
     - -8.0 ps (TNS -0.06 ns), +0.8 ps
   * - Hold buffers at global route
     - 551
     - 292
   * - Detailed route: violations after each pass
     - 33,112, 4,494, 3,049, 63, 11, 6, 6, 0
     - 32,896, 4,451, 2,839, 74, 15, 15, 0
   * - Detailed route: time and memory on twelve threads
     - 59 min, 46.6 GB
     - 58 min, 45.7 GB
   * - Routed, extracted: setup, hold
     - -26.0 ps (TNS -0.12 ns), -5.0 ps
     - -27.5 ps (TNS -0.10 ns), -7.0 ps

The flow now reads the global route's setup TNS at -17.7 ns, where run
010 read -11.9 ns on the same layout: its inputs count from a register at
the mean. The hold repair at global route needed 292 buffers where run 010
put 551, since run 010's stale reference made the inputs look early at FF
as well (the same register's midway arrival lay 16.6 ps before the FF
mean). The routed worst paths are the reorder buffer's beat registers:

.. code-block:: text

   beat_data[245]$_DFFE_PP_/D            1365.96 1393.50  -27.55 (VIOLATED)
   rob.queue_data[1][245]$_DFFE_PP_/D    1345.33 1364.77  -19.45 (VIOLATED)
   rob.queue_data[2][245]$_DFFE_PP_/D    1345.91 1364.75  -18.84 (VIOLATED)
   rob.queue_data[0][245]$_DFFE_PP_/D    1355.70 1364.72   -9.02 (VIOLATED)
   fetch.capture_data[26]$_DFFE_PP_/D    1334.80 1343.30   -8.49 (VIOLATED)

``fetch.capture_data[26]``, the capture flop of the input path that
sign-off found 50.7 ps short in run 010, ends at -8.5 ps here.

ECO repair
----------

The ECO's repair (``flow/eco.tcl``, 328 s on eight threads) found the
port registers of gclk up to 50.1 ps from the mean (``fetch.capture_valid``
at SS) and gave the SLVT cell to seven of the 19 delay buffers above the
fetch unit's register gate and two of ten above the front gate:

.. code-block:: text

   eco: 2 port registers below delaybuf_207_gclk, 10 delay buffers: 2 given SLVT, worst offset 39.1 ps, then 33.2 ps
   eco: 3 port registers below delaybuf_183_gclk, 19 delay buffers: 7 given SLVT, worst offset 50.2 ps, then 34.2 ps

Thirteen port registers with no delay chain above them stay between 35
and 42 ps from the mean (``m_axi_araddr`` registers near +35 ps at SS,
``rob.queue_data[0][217]`` at +40.4 ps, and four scan chain ends, which
only shift mode times, near -42 ps), inside the 44.4 ps band. After the swaps the setup repair began at
-8.9 ps, where the extracted layout reads -27.5 ps; a separate session on
the routed database read -27.5 ps both after the incremental global route
started and after the slew repair, so the change came with the earlier
edges of the swapped subtrees; which of their registers launch the beat
register paths was not traced. With 10 ps of margin setup repair
swapped 191 cells to SLVT and inserted one buffer, and hold repair
inserted 948 buffers for 752 endpoints under the 10 ps margin. 2,343 nets
were touched and 1,392 wires removed for the route.

Stopped after the ECO's repair
------------------------------

The ECO's route and everything after it were left to the second build of
the same commits from a clean checkout (run 012), since only one detailed
route fits in the machine's 48 GB and that build had reached its detailed
route. Run 011's routed database stays the record of this flow at the
routed stage; the clean build's detailed route, on the same global route
(its tree, global route and repair figures equal run 011's to the 0.1 ps),
left a different layout (33,118 violations after the first pass against
32,896, then none; -21.9 ps and -5.7 ps extracted), so the router does not
repeat itself exactly across runs at twelve threads.
