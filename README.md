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

![Final layout of release 1.1, run 017](runs/017-final.png)

**Status: release 1.1 is signed off.** Release 1.1 (tag v1.1, run 017,
doc/release-1.1.rst) is a clock tree and hold recovery of release 1.0 on
the same RTL, outline and limits. `make signoff` in a clean checkout of
commit b05d27b built it from an empty build folder. Its sign-off run ended
`SIGNOFF FAIL` on eight rows of the pending list left from run 014 alone:
under each, every item of the check passed. Commit 40b7403 removed them,
and `signoff run --release` on the same layout then ended `SIGNOFF PASS`,
with 29 checks passed, the lock and the record of runs/signoff.csv among
them. The project's own scripts passed but the clock report, which fails
on its limit of 60 delay cells in the tree (93). The tables below give the
figures. Of release 1.1's own targets, the delay cells, the hold buffers
(6,284 against 3,836) and hold of at least +2 ps (+0.07 ps at FF) are
missed; see "Release 1.1 targets" and "Open items". Release 1.0 (tag v1.0,
run 012, doc/release-1.0.rst) stays buildable from its tag with
`make THREADS=8 ROUTE_THREADS=12 signoff`.

**RTL: commit 128e966.** The RTL was frozen at 8451cb2. Commit 128e966
changes it at the ports, so that `vd_ready`, `m_axi_rvalid` and
`m_axi_arready` each reach one flop or a small mux and no clock-gate enable,
and gives each unit gate an enable flop of its own; the fourth design review
worked the cases through (doc/design_review.rst). The reason is the worst
paths of runs 006 to 008, which started at those ports and at the gate
enables. e016151 changes a comment only.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, whole sign-off run on run 017 (RTL of 128e966) |
| Latency, beat accepted to slot references written | at most 24 cycles | 22 (worst run) | bench, whole sign-off run on run 017 |
| Bench runs | every run passes | 16 of 16 | whole sign-off run on run 017 |
| Coverage, lines and branches | at least 90% | 99.4% of lines, 98.6% of branches | whole sign-off run on run 017 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | whole sign-off run on run 017 |
| Gate-level bench on the synthesized and the final netlist | every run passes | all 24 items pass | whole sign-off run on run 017 |
| Scan shift through every chain of the final netlist | every chain passes | 16 of 16 chains, 16,620 flops | run 017, `make signoff` (`scripts/scan_shift`) |
| Cells | at most 190,000 at synthesis | 96,002 (synthesis), 102,044 placed in the final layout | whole sign-off run on run 017 |
| SLVT share of cells | at most 32% | 4.8%; RVT 0.4% (final layout) | run 017, `scripts/vt_share` |
| Die area (frozen outline) | 53,400 to 53,500 um2 | 53,477 um2 (281.34 x 190.08 um) | whole sign-off run on run 017 |
| Starting utilization | 48% | 47.75% | floorplan of runs 010 to 017 |
| Port registers around their clock's mean | within 30 ps at every corner (specification); sign-off's clocks check allows 44.4 ps | gclk up to 28.2 ps at SS (`reuse.slot.accept_seen`), 24.9 ps at TT and 23.2 ps at FF; hclk up to 29.0 ps against 125 ps | whole sign-off run on run 017 |
| Clock pin slew at TT | at most 60 ps | 56.2 ps (`reuse.list.queue_entry[234]`), no pin over | whole sign-off run on run 017 |
| Unit gate enables | met | +245.1 to +348.5 ps of setup at SS on the final layout (out gate first), from sign-off's slack at each gate's enable pin | whole sign-off run on run 017 |
| Mean gclk insertion at SS | at most 450 ps (release 1.1's target) | 414.3 ps midway between early and late (sign-off's measure); 313.3 ps at TT, 258.1 ps at FF | whole sign-off run on run 017 |
| Setup slack at SS | 0 | +11.7 ps in func (`pa_ready` to a queue entry register); +108.5 ps at TT, +158.9 ps at FF | whole sign-off run on run 017 |
| Setup slack at SS after repair at global route | 0 | -8.7 ps, TNS -62.3 ps | run 017 |
| Hold slack | 0 | +0.07 ps at FF in func and in shift (`reuse.slot.word_left[1]` to `reuse.slot.release_pending[0]`); +8.1 ps at SS, +6.8 ps at TT in func | whole sign-off run on run 017 |
| Hold slack at FF after repair at global route | 0 | +2.4 ps | run 017 |
| Global route overflow | none | 0 | run 017 |
| Detailed route violations | none | 0 after seven passes in 88.2 minutes on ten threads, at most 45.6 GB (33,945 after the first) | run 017 |
| ECO on the routed database | every wire kept | 180 cells change flavour (87 for setup, 94 for hold in func, 1 in shift, some for both); no net routed again | run 017, commit b05d27b |
| Clock tree power at full load | (release 1.1's target: at least 20% below run 012's 20.5 mW) | 14.75 mW, 27.9% below (estimate: typical-only SRAM views) | run 017 final netlist and SPEF, `make power-reports` |
| Idle standard-cell power | at most 15% of full load | 1.5% (estimate, as above) | run 017 final netlist and SPEF, `make power-reports` |
| Quarter-load standard-cell power | at most 40% of full load | 36.5% (estimate, as above) | run 017 final netlist and SPEF, `make power-reports` |
| Macro enables at idle | none | 0 | run 017 final netlist, `make power-reports` |
| Static IR drop | at most 2.4% at full load (3% at 1.25 times) | 1.97% on VDD, 1.64% on VSS; 2.47% and 2.05% at 1.25 times (estimates: typical-only SRAM views); maps in runs/017-ir-VDD.png and runs/017-ir-VSS.png | whole sign-off run on run 017, `make ir-maps` |
| RTL proof on the final netlist | equal to the RTL | passes: 561 of 561 outputs and 16,837 of 16,840 registers' next states proved, the other 3 resting on 64 random runs of 20,000 cycles with no difference | whole sign-off run on run 017 |
| DRC | no class of error beyond a stock block's | passes (the deck ran 258 rules; its 91,028 markers lie in the 15 rules that stock blocks break, which sign-off does not judge) | whole sign-off run on run 017 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | whole sign-off run on run 017 |
| Routing | no violation, short or open | passes (0 of 104,153 signal nets open, 0 shorts) | whole sign-off run on run 017 |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | pass at every corner (worst slew 284.2 ps of 320 at FF) | whole sign-off run on run 017 |
| Hand-off views read back | flat figures within 2 ps of sign-off's; no model arc better than flat | passes: flat STA of each mode and corner equals sign-off's to 0.0 ps, and every model arc reads 0.0 to 0.1 ps worse than flat | run 017's layout, `make handoff-check` |
| CI time | aim 20 minutes | 20 minutes 1 second, passed, the first 11 minutes beside the release run | `.ci/run` on commit 6a27d9d in a fresh clone; later commits change documents only |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL on eight stale rows of the pending list only (each check's own items all passed; 19 checks passed) | whole sign-off run on run 017, `make signoff` from a clean checkout of b05d27b |
| Release bars | `signoff run --release` passes | SIGNOFF PASS under the release bars: 29 checks passed, the lock and the record of runs/signoff.csv among them; not applicable: frozen, antenna, rebuilt, levels, faults | `signoff run --release` on run 017's final layout in this checkout, commit 40b7403 |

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
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `finish` | One stage each; a stage runs again only when the content of its inputs changes |
| `make finish` | Also writes the flow's own views of the final database (GDS, DEF, netlist, SPEF, SDC, LEF, Liberty at SS and FF) and the layout picture |
| `make signoff` | Builds through `finish`, runs `signoff` on the whole design, then the project's own checks: IR maps, power reports, scan shift, SLVT share, the clock report (which fails above 60 delay cells in the tree), the clock gate check against the placed design, the clock tree picture and the hold buffers by class |
| `make release` | `make signoff` under the sign-off command's release bars (`--release`), where nothing may be open |
| `make power-reports NETLIST=... SPEF=...` | Idle and quarter-load power reports against full load, from the bench's activity (`make power-share` gives the shares alone) |
| `make handoff`, `make handoff-check` | The hand-off views (GDS, LEF, a late and an early Liberty model per mode and corner, netlist, SPEF, one stand-alone SDC per mode and corner) and their read-back against the last sign-off run, which fails where a model reads better than flat timing |
| `make scan-shift NETLIST=...` | Shifts a pattern through all 16 scan chains of a gate-level netlist |
| `make ir-maps` | One static IR drop map per rail from the last sign-off run |
| `make bumps` | Writes the bump feed points of `signoff/grunion_vru.bumps.toml` from the floorplan |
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
- `doc/release-1.0.rst` and `doc/release-1.1.rst`: the release notes.
- `model/README.rst`: the protocol models and what they found.
- `tb/README.rst`: the testbench's runs and checks.
- `runs/runs.rst`: the table of runs and a record of each.

## Open items

Release 1.1's sign-off run under the release bars (run 017) has no miss.
`signoff/pending` holds one row of the project's own scripts: the clock
report fails on its limit of 60 delay cells in the tree (93). What is open
or thin:

- Release 1.1's targets that are missed: hold of +2 ps (+0.07 ps at FF),
  60 delay cells (93) and 3,836 hold buffers (6,284); see "Release 1.1
  targets".
- Hold at FF is met by 0.07 ps in both modes. The ECO that closed it
  changes cell flavours only and keeps every wire, so its timing is the
  extracted timing that sign-off repeats; another build gives another
  routed layout, and its ECO need not close the same way.
- ECO. A repair that adds cells still cannot be routed on this design, so
  the ECO changes only cell flavours of the same layout.
- The tree's leaf nets are judged by distance as well as by the estimate's
  slew (28 um from the driver), since the placement estimate carries no
  wire slew to the pins (runs/016-tree-trials.rst). The rule rests on run
  014's routed nets alone; run 017's worst pin read 56.2 ps at TT against
  60 ps.
- The review of the tree plan (doc/design_review.rst, DR-20 to DR-28):
  DR-20 and DR-27 are fixed, DR-22 is partly (93 delay cells), and the
  others stay open.
- In run 016's trials and in run 017 the hold buffers rose above run
  014's 5,672, to 6,284, mostly on data inputs and scan inputs; not traced.
- CI passed in a fresh clone of 6a27d9d in 20 minutes 1 second, the
  first 11 of them beside the release run, against an aim of 20; later
  commits change documents only.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
