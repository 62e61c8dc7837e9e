# Grunion-VRU

Grunion-VRU is the index fetch and vertex reuse unit of one geometry front end
of a mobile tile-based GPU. It fetches index buffers over a 256-bit AXI4 read
port into a 256-beat reorder buffer, unpacks 8-, 16- and 32-bit indices into
batches of 16, sorts each batch with a bitonic network and gives every distinct
index one slot in a 1,024-slot window. Unique indices leave on the vertex
dispatch stream (`vd_*`, eight a beat) and slot references in primitive order
on the primitive assembly stream (`pa_*`). Draws are started through AHB-Lite
registers on `hclk`. The design is one flat level, `grunion_vru`, in ASAP7 at
1.125 GHz, with ten fakeram macros.

![Final layout of run 021, release 1.2's latest layout](runs/021-final.png)

**Status: release 1.2 is not signed off.** Release 1.2 (doc/release-1.2.rst)
repairs the unit's resets, its held completion count and its read latency
on release 1.1's outline, floorplan, macros and limits (design review DR-29
to DR-35). Its latest layout is run 021 (runs/021-rework.rst): the RTL of
commit f9f3ff6, built by `make` from an empty build folder with the flow
of commit 2afca99, which reworks the routed layout and routes it again
before the ECO. `make signoff` in a clean checkout of 2afca99 ended
`SIGNOFF FAIL`: 25 checks passed, the lock among them; `slack` and
`electrical` missed as the pending list gives; `clocks` passed every item
and failed only on its pending row, which nothing failed under any more
and which is now removed. The misses, with their figures:

- Hold -2.6 ps at FF in func and shift, on 4 of 35,348 endpoints, all
  scan inputs fed straight from a neighbour flop
  (`reuse.queue.queue_entry[276]` to `queue_entry[475]/SI`).
- Slew at 16 data pins at FF, up to 329.2 ps against 320 ps, on one select
  net of the reorder buffer's write data.

Setup (+7.0 ps at SS) and the gclk port register band (35.7 ps at FF
against sign-off's 44.4 ps), which run 020 missed, pass, as does the clock
pin slew at TT (48.5 ps). `signoff run --release` and the hand-off
read-back were not run, since the layout does not pass. Run 022
(runs/022-rework.rst: the RTL of f9f3ff6 with the flow of commit 8fc7d84,
whose rework and ECO are changed for these two misses) was started from an
empty build folder; when this was written it had passed the rework's
second route (0 violations; setup -56.7 ps at SS and hold -10.4 ps at FF,
extracted) and its ECO's repair (setup +10.2 ps at SS, hold +4.0 ps at FF
and gclk port registers 39.7 ps from the mean in the ECO's own timing, no
slew pin over) to the final database (the finish stage's extracted
timing: setup +10.2 ps at SS, hold +4.0 ps at FF in func). `make signoff`
has not been run on it, so no figure of the tables below comes from it. Release 1.1 (tag
v1.1, run 017) stays the last signed-off release, and it and release 1.0
(tag v1.0) stay buildable from their tags.

**RTL: commit f9f3ff6.** Commits 24b2061, c136a8a and f9f3ff6 change the
RTL of release 1.1 (128e966) at the resets, the command queue's completion
counters and held count, and the pacing of `m_axi_rready`, and add nothing
else.

## Targets and results

From run 021 (RTL of f9f3ff6, flow of 2afca99), whose sign-off run is
`make signoff` in a clean checkout of 2afca99. Power and IR figures are
estimates, since they rest on the typical-only SRAM views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, whole sign-off run on run 021 |
| Latency, R handshake to slot references written | at most 24 cycles | 22 (worst run, `BATCH` 16); 24 at `BATCH` 8 | bench, whole sign-off run on run 021; `make bench-batch8` on commit 356c6bd, whose RTL and bench main holds |
| Bench runs | every run passes | 16 of 16 | whole sign-off run on run 021 |
| Power-up from a random start state | `DONE_COUNT` and `STATUS` zero after the resets | 384 of 384 runs pass (three cases, 64 start states each, `BATCH` 16 and 8) | `make bench-powerup` on commit 356c6bd |
| Coverage, lines and branches | at least 90% | 99.3% of lines, 98.1% of branches | whole sign-off run on run 021 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | whole sign-off run on run 021 |
| Gate-level bench on the synthesized and the final netlist | every run passes | all 24 items pass | whole sign-off run on run 021 |
| Scan shift through every chain of the final netlist | every chain passes | 16 of 16 chains, 16,645 flops | run 021, `make signoff` (`scripts/scan_shift`) |
| Cells | at most 142,500 at synthesis (1.5 times the planned 95,000) | 96,291 (synthesis), 103,531 placed in the final layout | whole sign-off run on run 021 |
| SLVT share of cells | at most 32% | 4.7% (final layout) | run 021, `scripts/vt_share` |
| Die area (frozen outline) | 53,400 to 53,500 um2 | 53,477 um2 (281.34 x 190.08 um) | whole sign-off run on run 021 |
| Port registers around their clock's mean | within 30 ps at every corner (specification); sign-off's clocks check allows 44.4 ps | **missed against the specification**: gclk up to 35.2 ps at SS (`reuse.last_accepted`), 31.0 ps at TT and 35.7 ps at FF (`fetch.capture_data[215]`), inside sign-off's 44.4 ps; hclk up to 86.1 ps against 125 ps | whole sign-off run on run 021 |
| Clock pin slew at TT | at most 60 ps | 48.5 ps (`reuse.entry_data[4]`), no pin over | whole sign-off run on run 021 |
| Mean gclk insertion at SS | at most 450 ps (release 1.1's target) | 410.7 ps; 316.6 ps at TT, 266.6 ps at FF | whole sign-off run on run 021 |
| Setup slack at SS | 0 | +7.0 ps in func (`reuse.list.row_head[0]` to the list macro's `wd_in[102]`), output paths +12.8 ps; +125.3 ps at TT, +175.5 ps at FF | whole sign-off run on run 021 |
| Setup slack at SS after repair at global route | 0 | -73.6 ps, TNS -0.88 ns | run 021 |
| Hold slack | 0 | **missed**: -2.6 ps at FF in func and shift, 4 endpoints (`reuse.queue.queue_entry[276]` to `queue_entry[475]/SI`); +18.1 ps at SS, +4.8 ps at TT | whole sign-off run on run 021 |
| Hold slack at FF after repair at global route | 0 | +8.5 ps | run 021 |
| Global route overflow | none | 0 | run 021 |
| Detailed route violations | none | 0 after the second route's eight passes in 71.9 minutes on ten threads, at most 45.0 GB (the first route: seven passes in 77.5 minutes, 45.2 GB) | run 021 |
| ECO on the routed database | every wire kept | 449 cells end with another flavour (swaps: 44 for setup, 397 for hold, 10 clock cells above macros and their launching registers, 9 in the port register steps; some cells took more than one), no net routed again | run 021 |
| Clock tree power at full load | (release 1.1's target: at most 16.4 mW, 20% below run 012's 20.5 mW) | 15.75 mW (estimate: typical-only SRAM views) | whole sign-off run on run 021 |
| Idle standard-cell power | at most 15% of full load | 1.9% (estimate, as above) | run 021 final netlist and SPEF, `make power-reports` |
| Quarter-load standard-cell power | at most 40% of full load | 36.5% (estimate, as above) | run 021 final netlist and SPEF, `make power-reports` |
| Macro enables at idle | none | 0 | run 021 final netlist, `make power-reports` |
| Static IR drop | at most 2.4% at full load (3% at 1.25 times) | 1.92% on VDD, 1.70% on VSS; 2.40% and 2.13% at 1.25 times (estimates: typical-only SRAM views) | whole sign-off run on run 021, `make ir-maps` |
| RTL proof on the final netlist | equal to the RTL | passes: 561 of 561 outputs and 16,866 of 16,869 registers' next states proved, the other 3 resting on 64 random runs of 20,000 cycles with no difference | whole sign-off run on run 021 |
| DRC | no class of error beyond a stock block's | passes (its 90,992 markers lie in the 16 rules that stock blocks break, which sign-off does not judge) | whole sign-off run on run 021 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | whole sign-off run on run 021 |
| Routing | no violation, short or open | passes (0 of 105,642 nets open, 0 shorts) | whole sign-off run on run 021 |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | **missed**: 16 pins over 320 ps at FF in both modes (329.2 ps at `_141389_/B1`); capacitance passes | whole sign-off run on run 021 |
| Clock report | at most 60 delay cells in the tree (release 1.1's target) | **missed**: 86, among them the tree stage's 71 trims on port leaves and the rework's 2 | run 021, `scripts/clock_report` |
| Hand-off views read back | flat figures within 2 ps of sign-off's | not run on run 021 | |
| CI time | aim 20 minutes | **missed**: about 28 minutes, passed | `.ci/run` in a fresh clone of c466daa, with an empty HOME, beside the first hour of run 021's build; later commits change the ECO and documents only |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF FAIL**: 25 checks passed; slack and electrical open; clocks passed every item and failed on its pending row alone, now removed | whole sign-off run on run 021, `make signoff` from a clean checkout of 2afca99 |
| Release bars | `signoff run --release` passes | not run, since the layout does not pass | |

## Release 1.1 targets

Release 1.1's targets, from run 017 (flow of commit b05d27b, RTL of
128e966, `make signoff` in a clean checkout, then `signoff run --release`
on the same layout), beside release 1.0's figures from run 012. Power
figures are estimates, since they rest on the typical-only SRAM views.

| Target | Release 1.0 (run 012) | Release 1.1 (run 017) | Met |
|---|---|---|---|
| Every limit of release 1.0 still passes, RTL unchanged | SIGNOFF PASS | SIGNOFF PASS under the release bars (29 checks passed) | yes |
| Setup at SS at least +10 ps | +2.5 ps | +11.7 ps (+108.5 at TT, +158.9 at FF) | yes |
| Hold at least +2 ps at every corner and mode | +0.7 ps | func +8.1, +6.8 and +0.07 ps at SS, TT and FF; shift +7.9, +5.9 and +0.07 ps | no |
| Mean gclk insertion at SS at most 450 ps (sign-off's figure) | 516.9 ps | 414.3 ps (313.3 at TT, 258.1 at FF) | yes |
| At most 60 delay buffers in the tree, none BUFx12f | 328 (243 BUFx12f of the tree builder, 85 trims) | 93, none BUFx12f (79 of them port-leaf trims) | no |
| At most half of the rebuild's 7,672 hold buffers (3,836) | 7,672 | 6,284 (input ports 944, macro pins 794, data inputs 4,051, scan inputs 495) | no |
| Clock tree power at full load at least 20% below 20.5 mW | 20.46 mW | 14.75 mW, 27.9% below; idle 1.5% and quarter 36.5% of full load | yes |
| Clock tree buffers | 2,970 | 1,015 | (for information) |
| Port registers of gclk around the mean | 35.6 ps at SS (sign-off allows 44.4) | 28.2 ps at SS, 24.9 at TT, 23.2 at FF | inside the specification's 30 ps |
| Clock pin slew at TT at most 60 ps | 41.6 ps | 56.2 ps | yes |
| Unit gate enables | +215.6 to +268.8 ps at SS | +245.1 to +348.5 ps at SS | yes |
| Detailed route | 0 violations, 58 minutes on twelve threads, 46.3 GB | 0 violations, 88.2 minutes on ten threads, 45.6 GB | yes |

The three that are missed stay open. The delay cells were worked on in
three tree versions (runs 014, 016 and 017); hold in two routed builds
(runs 014 and 017); the hold buffers were counted in each of them, but no
attempt was aimed at the data inputs, which hold most of them. What limits
each:

- Hold of +2 ps: the ECO changes cell flavours only, and the routed layout
  left 12 endpoints under its 4 ps margin at FF that no flavour lifts; the
  worst stays at +0.07 ps (`reuse.slot.word_left[1]` to
  `reuse.slot.release_pending[0]`). An ECO that adds hold buffers needs
  an incremental route, which this design's router has not completed
  (release 1.0's notes).
- Delay cells: one trim ahead of each port leaf that comes more than 30 ps
  early; 65 of the 93 drive a leaf buffer. Fewer would need the delay
  ahead of a gate or a branch whose leaves are all early.
- Hold buffers: the data inputs took 4,051, against 2,434 in release 1.0,
  while the macro pins fell from 2,933 to 794 and the scan inputs from 764
  to 495. Subtrees of one unit hang at different depths, so neighbours
  share less clock path; that was not traced path by path.

## Using the repository

The tools are the ones installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which
is the project's sign-off. The ASAP7 platform of OpenROAD-flow-scripts is read
where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make test` | The CI run: bench, coverage and mutants through `signoff` beside synthesis, floorplan and placement, then the early sign-off check on the placed database, the floorplan check, the four-state check and the proof of the reorder buffer's queue indices |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `rework`, `eco`, `finish` | One stage each; a stage runs again only when the content of its inputs changes. `rework` makes the edits that need new wires on the routed database (hold buffers off inputs that hold too much and miss setup, delay ahead of early port leaves, slew buffers) and routes the whole design again from its guides; `eco` then changes cell flavours only |
| `make finish` | Also writes the flow's own views of the final database (GDS, DEF, netlist, SPEF, SDC, LEF, Liberty at SS and FF) and the layout picture |
| `make signoff` | Builds through `finish`, runs `signoff` on the whole design, then the project's own checks: IR maps, power reports, scan shift, SLVT share, the clock report (which fails above 60 delay cells in the tree), the clock gate check against the placed design, the clock tree picture and the hold buffers by class |
| `make release` | `make signoff` under the sign-off command's release bars (`--release`), where nothing may be open |
| `make power-reports NETLIST=... SPEF=...` | Idle and quarter-load power reports against full load, from the bench's activity (`make power-share` gives the shares alone) |
| `make handoff`, `make handoff-check` | The hand-off views (GDS, LEF, a late and an early Liberty model per mode and corner, netlist, SPEF, one stand-alone SDC per mode and corner) and their read-back against the last sign-off run, which fails where a model reads better than flat timing |
| `make scan-shift NETLIST=...` | Shifts a pattern through all 16 scan chains of a gate-level netlist |
| `make ir-maps` | One static IR drop map per rail from the last sign-off run |
| `make bumps` | Writes the bump feed points of `signoff/grunion_vru.bumps.toml` from the floorplan |
| `make bench-batch8` | The latency, formats and completion runs of the bench at `BATCH` 8 (not in CI) |
| `make bench-powerup` | The bench's three power-up sequences from 64 random start states each, at `BATCH` 16 and 8 (not in CI) |
| `make model` | The Murphi protocol models (installs `rumur` if missing) |
| `make formal` | The proof that the reorder buffer's output queue indices never reach 3 (`tests/formal/run`) |
| `make hold-buffers` | Hold buffers of the tree, global-route and final databases by endpoint class (`scripts/hold_buffers`) |

The Makefile pins eight threads for every stage (`THREADS`) and ten for the
detailed router (`ROUTE_THREADS`), the counts that release 1.1 was built
with. Placement, the tree and routing depend on them, so other counts give
another layout. At ten threads the detailed route of run 017 peaked at
45.6 GB of the machine's 47 GB (run 014: 45.3 GB; run 012 at twelve:
46.3 GB), which leaves little room for anything else while it runs.

`build/` holds every stage's database and report and is not committed.
`runs/signoff.csv` is written by `signoff run --record` (in `make signoff`)
and holds the main figures of the last whole sign-off run. The
design is one flat level, so no flat-timing script across levels is needed.

## Documents

- `doc/spec.rst`: the specification, with pipeline, memories, clocking,
  floorplan, power grid and the derived budgets.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests
  that cover them.
- `doc/integration.rst`: notes for chip integration.
- `doc/release-1.0.rst`, `doc/release-1.1.rst` and `doc/release-1.2.rst`:
  the release notes.
- `model/README.rst`: the protocol models and what they found.
- `tb/README.rst`: the testbench's runs and checks.
- `runs/runs.rst`: the table of runs and a record of each.

## Open items

Release 1.2's layout (run 021) is not signed off. `signoff/pending` lists
its misses, and release 1.1's missed target of the clock report. What is
open or thin:

- Hold -2.6 ps at FF on 4 scan inputs, each fed straight from a
  neighbour flop's QN. The capture flops hang below a leaf that the
  rework's BUFx4 trim made 39 ps later at FF, and the rework's buffer for
  a register fed straight from a register runs before the trims and looks
  at D pins only. The ECO changes flavours only, and no cell lies between.
- Slew at 16 pins at FF, up to 329.2 ps against 320 ps, on the select net
  behind `wire18351` (BUFx24, SLVT, 46 AOI22 loads over about 30 um). The
  rework's slew repair put that buffer in and judged it on the wire load
  model, since the new net had no parasitics until the second route.
- The flow's rework runs its direct-register hold step after the trims,
  on scan inputs too, and splits wide nets over their slew limit by
  location; the ECO also gives the scan flop that launches a scan input's
  worst hold path its slower flavour (SDFHx1 LVT to RVT lifted 15 such
  inputs by 2.7 to 7.9 ps in a trial on run 022's tree database with
  placement estimates). In run 022 the rework's edit split the wide select
  net's 84 loads into 7 groups and buffered 6 scan inputs; its ECO,
  finish and sign-off have not been run to the end (see the status
  above).
- Each whole route from the guides moves setup by tens of picoseconds:
  the rework's -24.1 ps before routing came out at -68.7 ps, on the
  reorder buffer's write data paths behind the same select net, and only
  the ECO's faster flavours brought it to +7.0 ps.
- The specification's 30 ps for the gclk port registers is missed
  (35.7 ps at FF); the ECO's steps aim at 29 ps and stop there, since a
  faster cell above the late capture registers moves the early ones too.
- The first ECO of run 021, with a setup reach of 50 ps, was stopped once
  it reported setup beyond that reach; the ECO and finish then ran again
  at 2afca99, with the stages before them unchanged.
- The delay cells of release 1.1's target (at most 60) stay missed; see
  "Release 1.1 targets".
- A held completion is given up when a `gclk` reset follows an `hclk`
  reset before the release reaches the `gclk` side (Grunion-VRU interface,
  Resets). That is a choice, so that resets of both domains from any start
  state leave nothing counted (design review DR-35).
- Mutant survivors of the last sign-off run, each without a test that
  catches it: `clocks.fetch_request` and the out unit's busy terms stuck at
  1 (power only), `resets.test_mode` stuck at 0, the reset of
  `fetch.draw_active`, bit 3 of the error count, and the look-ahead of the
  ready pacing (`vru_rob.sv`, `read_ahead[3]`; tb/README.rst).
- At `BATCH` 8 the latency run reaches the bound exactly (24 cycles,
  `make bench-batch8` on commit 356c6bd), against 22 at 16.
- The hand-off views were not written or read back for run 021.
- On the machine of run 022 the detailed route took 168.9 minutes at ten
  threads, against 77.5 minutes for run 021, and synthesis to global
  route 88 minutes against 71.
- CI took about 28 minutes in a fresh clone of c466daa, against an aim
  of 20; its time was not broken down.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
