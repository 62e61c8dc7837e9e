Run 009: port registers, spread placement and gates by their units, to global route
==================================================================================

The RTL of commit 128e966 taken through synthesis, floorplan, placement,
clock tree, the shift hold session and global route in ``build/r009``
(``make BUILD=build/r009 THREADS=8``), with the floorplan and placement of
commit db6c114, the tree script of commit ecf591a and the shift hold session
of commit 300b55d. Commit e016151 later changed a comment in
``rtl/vru_clocks.sv`` only, so a rebuild at a later commit synthesizes again
from the same logic.

What this run changed
---------------------

- RTL at the ports and the unit gates (fourth design review):
  ``vd_ready`` reaches only the vertex ring's read pointer and occupancy
  flags (808 flops in run 008's netlist), ``m_axi_rvalid`` only
  ``capture_valid`` (a leaf gate's enable before), ``m_axi_arready`` only
  ``m_axi_arvalid`` (372 flops before), and each unit gate's enable is a flop
  of its own.
- The floorplan takes the frozen outline instead of sizing the core from
  the synthesis.
- Placement pads every cell by two sites a side, with a target density 8
  points above the padded cells' share of the free core (0.565), and
  legalization keeps one free site a side in every stage.
- Each unit gate sits at the centre of its registers, with its enable flop
  and the inverter after it beside it (runs/009-tree-trials.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 008
     - Run 009
   * - Synthesis: cells, SLVT
     - 96,990
     - 96,012, 9.3%
   * - Floorplan: starting utilization
     - 48.07%
     - 47.75% (frozen outline)
   * - Placement, ideal clocks: WNS, TNS
     - -37.3 ps, -3.21 ns
     - -112.1 ps, -4.08 ns (94,334 cells, 48.05%, SLVT 3.8%)
   * - Tree: mean gclk insertion at SS, delay buffers
     - 617.6 ps, 255
     - 588.8 ps, 264
   * - Port registers of gclk around their mean, SS and FF
     - -14.4 to +44.9, -14.6 to +43.4 ps
     - -20.9 to +33.0, -15.7 to +28.7 ps
   * - Unit gate enables after the tree
     - -94.1 ps (out gate)
     - +108.1 to +256.6 ps
   * - After the tree, before repair: setup, hold at FF
     - -244.4, -64.7 ps
     - -207.4, -86.0 ps
   * - After the tree's repair: setup, hold at FF
     - -94.1 ps (TNS -82.1 ns), +6.1 ps
     - -108.5 ps (TNS -33.4 ns), 0.0 ps
   * - Hold buffers after the tree
     - 5,183
     - 8,939
   * - Global route: wire length, M2 and M3 use, overflow
     - 1,133,958 um, 45.3% and 38.3%, 0
     - 1,285,714 um, 54.6% and 43.7%, 0
   * - Global route: setup, hold
     - -127.1 ps (TNS -155.6 ns), -22.3 ps
     - -149.2 ps (TNS -112.9 ns), -13.5 ps
   * - Global route, repaired: setup, hold
     - -61.4 ps (TNS -36.8 ns), -0.5 ps
     - -105.2 ps (TNS -17.4 ns), -11.3 ps

The global route stage took 40 minutes on eight threads.

Spread placement
----------------

The picture (``009-placement.png``) shows the cells over the whole core,
where run 007's and 008's left the south strip and the south-west corner
empty. A bare global route of run 008's netlist placed both ways, with the
same layer reserves, judged the change before the run:

.. code-block:: text

   run 008 placement   Total wirelength: 1049686 um   M2 43.95%   M3 37.20%
   spread, padded      Total wirelength: 1175923 um   M2 52.91%   M3 41.41%

The spread cells take 12% more wire and more of M2 and M3 on average, while
every pin now has a free site beside it. Which of the two the detailed router
prefers is judged by its first pass, which run 006 left at 35,182
violations, mostly M2 end-of-line spacing between neighbouring pins.

Clock tree
----------

The gates' enables, which missed by 94 ps in run 008, now meet with 108 to
257 ps to spare: each enable flop sits beside its gate on a leaf of the
tree, so the path is a flop, an inverter and a few microns of wire. A first
attempt of this run clocked the enable flops from the net that clocks each
gate, so that the enable would have a whole cycle. The back gate's request
then missed by 389.6 ps before repair, because it follows a descriptor RAM
read launched at the leaves and was captured some 350 ps earlier at the
gate's clock, so that attempt was stopped after the tree and the flops stay
on leaves.

The tree builder still padded the gated subtrees to the deepest one with
264 delay buffers (runs/009-tree-trials.rst). The port registers of gclk
now lie within 33 ps of their mean at SS and 29 ps at FF after the tree,
against 44.9 ps in run 008, with one leaf still 3 ps outside the band at
SS.

The hold buffers after the tree rose to 8,939. The worst hold paths before
repair ended at the write data pins of reorder-buffer bank 2, whose clock
arrives 18 ps after its unit's mean; commit 011f8e8 now brings each macro
25 ps ahead of its unit, not yet run.

Worst paths
-----------

After repair at global route the worst setup paths are:

.. code-block:: text

   batch_credit$_SDFF_PN0_/D                 -105.2  (batch_valid, 725 ps of credit arithmetic)
   fetch.capture_data[57]$_DFFE_PP_/D         -83.4  (m_axi_rdata[57] through nine hold buffers)
   reuse.sort.g_stage[2].key_out[338]/D       -58.7
   reuse.sort.g_stage[0].key_out[339]/D       -55.1  (and some 30 more sort lanes near -50)

- ``batch_credit`` is the one-cycle window and credit update. Its logic
  alone takes 725 ps at SS, against about 635 ps that a stage has.
- The R data inputs carry up to ten hold buffers each, put in by the hold
  repair after the tree. With a minimum input delay of 0 against the
  register nearest the clock's mean, the capture flops of ``m_axi_rdata``
  need about 50 ps more path at FF (5% derate each way on some 330 ps of
  clock path, and 15 ps of skew between the reference and the capture
  leaf), and the repair met that with chains of BUFx2 that cost some 430 ps
  at SS. The input budget leaves about 340 ps.
- At placement the worst path was the new ``vd_*`` output mux: the read
  pointer drives 804 mux inputs through three levels of buffers, and an
  INVx1 drove the long wire to ``vd_data[210]`` (-112.1 ps). The repairs
  after the tree took it off the list of the worst paths.
- Before the tree's repair a leaf gate of the list (``_162981_``) missed by
  207.4 ps: its enable comes from ``reuse.list.candidate_valid`` through ten
  levels of logic, and the gate's clock pin arrives about 230 ps before the
  list's own registers, which the builder padded with eleven delay buffers.

Hold in shift
-------------

The shift hold session of this run reported +33.7 ps at SS and +10.0 ps at
FF after the tree, and +49.8 and +20.1 ps after repair, but it saw no path
from any ``scan_in`` pin. The kit's clock gates carry a ``when`` condition
on their CLK to GCLK arc, which OpenSTA drops with ``scan_en`` held at 1, so
every flop behind a gate was unclocked in the flow's shift analysis. Run
006's sign-off, which reads the gates without that condition, found -42.0 ps
from ``scan_in[14]``. Commit 8e9303e reads copies of the SEQ libraries
without the condition in that session (``scripts/clock_gate_liberty``). Run
on this run's tree it found -3.8 ps at SS from ``scan_in[9]`` and repaired
it to +16.3 ps with 13 buffers. A first try of that session with 20 ps of
margin on every shift path put 1,838 buffers on flops feeding the list
macros, so the margin now applies to the scan inputs alone.

Trial: SLVT in the repair at global route
------------------------------------------

The repair at global route took LVT cells only, while the placed design
held 3.8% SLVT against the 32% limit. We repeated the repair from this run's
initial global route (``5_0_global_initial.odb``) with SLVT allowed in setup
repair and LVT only in hold repair, on four threads. In the run itself
``batch_credit`` was the worst endpoint in 699 of the repair's progress
lines; in the trial it left the list of worst endpoints, and the worst was
then ``fetch.capture_data[5]`` behind its hold buffers, at -107.5 ps after
431 of about 565 endpoints. We stopped the trial there to leave the memory
to the detailed router below. Commit 836108c allows SLVT in setup repair at
global route and in the ECO, and commit 4b3b44c trims the input capture
leaves to 15 ps before the mean, so that the R inputs need fewer hold
buffers; neither has been through a whole run.

Detailed route, first pass
--------------------------

The router was started on this run's global route (``flow/route.tcl`` run
directly on ``5_1_global.odb``, eight threads) only to count the violations
after its first pass, as the judge of the spread placement, and stopped in
its second pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33249.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    220      0    245      0     61      0      9      0
   EOL                  0   1919      0    194      0    120      0     20      0      3      0      0
   Metal Spacing      279    713      0   1476      0    405      0    110      0     16      0      0
   Recheck             25   5693      0   3151      0    814      0    257      0     66      0     10
   Short                0   2067     52    408     27    394     32    196     11    123      6      9
   eolKeepOut           0  12528      0    726      0    705      0    135      0     24      0      0
   [INFO DRT-0267] cpu time = 09:43:30, elapsed time = 01:16:25, memory = 40090.88 (MB), peak = 41795.68 (MB)

Run 006's first pass left 35,182 violations and run 005's 41,016, so the
spread and padded placement gained 5%, at 12% more wire. End-of-line
keep-outs on M2 remain the largest class (12,528), so the cause lies in how
the router reaches the pins on M2, not in the cells' density; the pass took
76 minutes and 41.8 GB. The next attempt at routing works on M2 pin access
itself (the router's own settings for ASAP7's M2 end-of-line rule and the
layer the pins are reached from), judged again by the first pass.

Not run
-------

Detailed routing to the end, finish and sign-off: setup at global route
(-105.2 ps) is far from met.
