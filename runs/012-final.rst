Run 012: the whole flow from a clean checkout, to sign-off
==========================================================

The RTL of commit 128e966 and the flow of commit 68ae011 (run 011's), built
in a fresh worktree with an empty build folder: ``make THREADS=8
ROUTE_THREADS=12 global-route``, then ``route``, then ``finish`` and
``signoff`` after updating the worktree to the commits named below, which
change no input of any stage (the Makefile's sign-off flags, the pending
file and the records). Each make started from the stages the previous one
left, by their content hashes. The steps were split only to keep one
detailed route at a time on the machine's 48 GB while run 011 used it.

Stages
------

Synthesis wrote the same netlist as run 010 (``1_synth.v`` equal byte for
byte), and the floorplan's log and report equal run 010's. The tree, the
shift hold and the global route gave figures equal to run 011's, which
started from run 010's placement and tree:

.. code-block:: text

   before repair: ss setup worst slack -207.4 ps, total negative slack -53356.0 ps
   after repair: ss setup worst slack -17.9 ps, total negative slack -1199.1 ps
   global route: ss setup worst slack -65.8 ps, total negative slack -17663.7 ps
   global route, repaired: ss setup worst slack -8.0 ps, total negative slack -62.4 ps
   global route, repaired: ff hold worst slack 0.8 ps, total negative slack 0.0 ps

Synthesis took one minute, placement 20, the tree 11, shift hold 2 and
global route 13, on eight threads beside run 011's detailed route.

The detailed route on twelve threads left no violation after seven passes,
in 58 minutes at most 46.3 GB, and a layout other than run 011's from the
same global route:

.. code-block:: text

   pass   violations   elapsed
      0       33,118     15:26
      1        4,555     21:40
      2        2,916     12:50
      3           58      5:54
      4            4      0:13
      5            4      0:00
      6            0      2:13
   detailed route, extracted: ss setup worst slack -21.9 ps, total negative slack -68.6 ps
   detailed route, extracted: ff hold worst slack -5.7 ps, total negative slack -20.0 ps

ECO
---

The repair (``flow/eco.tcl``, 298 s) found the port registers of gclk up
to 50.1 ps from the mean and gave the SLVT cell to seven delay buffers
above the fetch unit's register gate (worst port register 50.1 to
34.5 ps) and two above the front gate (39.9 to 33.9 ps). The other port
registers outside 35 ps have no delay chain above them and stay inside
the 44.4 ps band: ``rob.queue_data[0][217]`` at +39.9 ps at SS and the
``m_axi_araddr`` registers near +35 ps, and four scan chain ends near
-44 ps at SS, which only shift mode times, against its 500 ps band. Setup
repair with 10 ps of margin swapped 249 cells to SLVT, inserted one buffer
and cloned three gates; hold repair with 10 ps of margin inserted 1,004
buffers. 2,595 nets were touched and 1,585 wires removed.

The route (``flow/eco_route.tcl``) first routed the 2,597 nets without a
wire among the others. Its third pass stopped as run 010's second attempt
had, at the same two pins, neither of which the repair had touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4557.
   [INFO DRT-0199]   Number of violations = 1306.
   [ERROR DRT-1231] Pin rob.queue_data\[1\]\[234\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin reuse.sort.g_stage\[0\].key_out\[387\]$_DFFE_PP_/D does not have access point
   eco: the route stopped at rob.queue_data\[1\]\[234\]$_DFFE_PP_/SE without access point, so 106124 routed nets are routed again

Pin access before each route found every pin with an access point
(``#stdCellPinNoAp = 0``), so the pins lose them inside the incremental
passes. The whole signal route from the guides then ran in the same
session and did not converge: from its fifth pass to its 64th the count
stayed at 1,295 violations, 1,096 of them metal spacing on M2, most between
clock wires (``clknet_*``, ``delaynet_*``) and the VDD and VSS rails, and
107 shorts:

.. code-block:: text

   pass   violations
      0       34,666
      1        5,642
      2        4,182
      3        1,349
   4..64       1,295
   after the ECO, extracted: ss setup worst slack -2.2 ps, total negative slack -8.7 ps
   after the ECO, extracted: ff hold worst slack 6.9 ps, total negative slack 0.0 ps

The route stage's own whole route of the same design converges (runs 010,
011 and 012 above), so the difference lies in this session, which had
already run the incremental route; it was not traced further. That final
database was set aside (``5_eco_reroute_failed.odb``) and the make stopped
in the finish stage.

ECO by cell flavours
--------------------

Commit fb089dd makes the ECO change no wire: setup takes faster
flavours of the same cells (``repair_timing`` with every move but the Vt
swap and same-footprint sizing barred), hold takes slower flavours (SLVT to
LVT, LVT to RVT) on the cells in front of each endpoint under 2 ps, kept
only where the hold slack rises and the setup slack through the cell stays
at 2 ps or more, and every changed cell must keep its layout. The route of
the ECO then has no net to route. A first trial stopped with a crash in
the global router's callback on the first swap (signal 11 in
``GlobalRouter::addDirtyNet``), since the router had not been started in
that session; the repair now runs inside ``global_route
-start_incremental`` and ``-end_incremental``.

The ECO of commit fb089dd on the routed database (220 s on eight threads)
gave the same figures as its trial on a copy (its setup repair still ran
through the resizer's Vt swap):

.. code-block:: text

   routed, extracted: ss setup worst slack -21.9 ps, total negative slack -68.6 ps
   routed, extracted: ff hold worst slack -5.7 ps, total negative slack -20.0 ps
   eco: 2 port registers below delaybuf_207_gclk, 10 delay buffers: 2 given SLVT, worst offset 39.9 ps, then 33.9 ps
   eco: 3 port registers below delaybuf_183_gclk, 19 delay buffers: 7 given SLVT, worst offset 50.1 ps, then 34.5 ps
   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   eco: hold round 1, 49 endpoints under 2 ps, 55 cells slower so far
   eco: hold round 2, 4 endpoints under 2 ps, 55 cells slower so far
   eco: 65 cells changed flavour, no wire changed
   after the ECO's swaps, extracted: ss setup worst slack 2.5 ps, total negative slack 0.0 ps
   after the ECO's swaps, extracted: ff hold worst slack 0.7 ps, total negative slack 0.0 ps

Nine delay buffers went to SLVT for the port registers, ten cells to SLVT
for setup, and 55 to a slower flavour for hold; four endpoints stayed
between 0.7 and 2 ps of hold slack, where no further swap in front of them
raised it. The margins are thin by design: no wire moved, so the
extracted parasitics that this session read are the layout's.

The ECO's route session then found 136 nets without wires and began to
route them: ending the incremental global route after the swaps had
destroyed the wires of every net that a swap had marked, although no pin
had moved (a trial on the routed database: five swaps, ten nets without
wires after ``global_route -end_incremental``, none before). That route
was stopped in its first pass (1,106 violations at 80%), and commit
8d87b7c leaves the incremental global route open, so that the ECO's
database keeps every wire and its route session has nothing to route.

Even so, the route session found 29 nets without wires: the resizer's
timing updates had routed the nets of its ten swaps again in the global
router. Commit 75e3f20 takes setup off the resizer too: each endpoint under
2 ps gets faster flavours on its worst path (found back from the endpoint
through the input of least slack) with the database's own swap, kept only
where the endpoint's setup slack rises and the hold slack through the cell
stays at 2 ps or more; a flavour counts only where both corners' Liberty
has it, and no cell that drives a clock net changes. Its first trial read
-1328.4 ps at SS from the timer's running worst slack while the worst path
of every path group met (+2.45 ps in gclk), so the figures after the
swaps now come from the worst paths, and the route session, which starts
afresh, reports them again. The final ECO:

.. code-block:: text

   eco: setup round 1, 11 endpoints under 2 ps, 12 cells faster so far
   eco: hold round 1, 49 endpoints under 2 ps, 55 cells slower so far
   eco: hold round 2, 4 endpoints under 2 ps, 55 cells slower so far
   eco: 67 cells changed flavour, no wire changed
   after the ECO's swaps, worst paths: ss setup worst slack 2.5 ps
   after the ECO's swaps, worst paths: ff hold worst slack 0.7 ps
   eco: 0 nets to route
   after the ECO, extracted: ss setup worst slack 2.5 ps, total negative slack 0.0 ps
   after the ECO, extracted: ff hold worst slack 0.7 ps, total negative slack 0.0 ps

with nine delay buffers given SLVT for the port registers before these,
76 cells in all.

Finish and whole sign-off run
-----------------------------

The finish stage (388 s) read the ECO's database and reported the same
extracted figures, +2.5 ps of setup at SS and +0.7 ps of hold at FF.
``make THREADS=8 ROUTE_THREADS=12 signoff`` then found every stage up to
date and ran the sign-off command (``-j 8 --record``, 41 minutes) and the
project's own scripts:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 981 s
   PASS  clocks       16 of 16 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  routing      6 of 6 items passed, 2480 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grunion_vru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Setup at SS +2.5 ps (``batch_index[309]`` to
  ``reuse.sort.g_stage[0].key_out[343]``), +137.6 ps at TT, +189.4 ps at FF;
  hold at FF +0.7 ps in func and in shift
  (``reuse.list.candidate_data[203]`` to list macro 1's ``wd_in[203]``),
  +13.7 ps at SS and +7.0 ps at TT. The input that run 010 missed by
  50.7 ps, ``m_axi_rdata[26]`` to ``fetch.capture_data[26]``, is the worst
  setup path at TT with +137.6 ps.
- Port registers of gclk within 35.6 ps of the mean at SS
  (``fetch.capture_data[20]``), 33.5 ps at TT and 34.5 ps at FF, against
  44.4 ps; hclk within 7.2 ps.
- Routing: 0 of 107,752 signal nets open, no short, no violation. DRC: no
  marker outside the 15 rules that stock blocks break, on the 116 of 580
  windows that the deck samples. LVS passes. IR drop 2.11% on VDD and
  1.66% on VSS (runs/012-ir.txt). The RTL proof passes with 3 of 52,916
  compare points resting on random cycles, as in run 010.
- The lock check had nothing to compare: the worktree has no locked
  limits beside it. The same limits are compared in this checkout, where
  the function checks of CI run it.

The own scripts all passed: IR maps (both rails within 3% at 1.25 times
full load), power reports (idle 1.9%, quarter 37.3%, no macro enable at
idle; runs/012-power.txt), scan shift through all 16 chains (16,620 flops,
104 s), SLVT 4.7% (RVT 0.3%, the ECO's slower cells among them), and the
clock report.

``make THREADS=2 handoff`` and ``make THREADS=2 handoff-check`` then built
the hand-off views from the final database and read them back against this
sign-off run: flat STA equals sign-off in every mode and corner to 0.0 ps,
and the Liberty models lie within 50 ps of flat timing, the nearest the SS
input setup at 48.3 ps (``handoff_check: PASS``). ``signoff/pending`` holds
no row.

Release run
-----------

``signoff run signoff/grunion_vru.toml -j 8 --release --out
build/signoff/release`` in the main checkout, with its build folder linked
to this run's, judged the same final layout under the release bars (44
minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 907 s
   PASS  clocks       16 of 16 items passed, 1727 s
   PASS  routing      6 of 6 items passed, 2459 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS grunion_vru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
