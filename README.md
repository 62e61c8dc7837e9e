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

![Final layout of release 1.0, run 012](runs/012-final.png)

**Status: release 1.0 is signed off, release 1.1 is not.** Release 1.0
(tag v1.0, run 012, doc/release-1.0.rst) ended `SIGNOFF PASS` from
`make signoff` in a clean checkout and under the release bars, and the
targets table below gives its figures. Release 1.1, a clock tree and hold
recovery on the same RTL, was built once from a clean checkout (run 014,
flow of commit 7a1a8d2, runs/014-final.rst). Its tree meets the release's
insertion and setup targets, but its sign-off run failed. The first two
causes below are fixed in the flow and not yet rebuilt, and the third is
open:

- The tree stage's always-on step took the registers of two leaf gates
  that hang on the trunk (26 flops of the command queue's gclk side) off
  their gates. The RTL proof, the equivalence check and the gate-level
  bench on the final netlist fail on it. Commit ce28855 fixes the step,
  and `scripts/clock_gates` (commit 7861ee1) now stops the tree stage when
  any register's clock gates differ from the placed design's. It fails on
  run 014's final layout and passes on run 012's and on the fixed tree
  (run 015, to global route).
- The global route's setup repair removed the branch buffers of one
  BUFx10, whose net then drove 142 loads at 441 ps of slew at SS against
  320 ps (electrical check, 122 pins). Commit b53ff72 repairs the design
  electrically after the setup repair.
- 28 register clock pins read up to 100.2 ps of slew at TT against 60 ps
  (clocks check), and one scan input misses hold in shift at FF by 3.9 ps
  (`scan_in[14]` to `rob.buffer_data[1][237]`).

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
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, whole sign-off run on run 012 (RTL of 128e966) |
| Latency, beat accepted to slot references written | at most 24 cycles | 22 (worst run) | bench, whole sign-off run on run 012 |
| Bench runs | every run passes | 16 of 16 | whole sign-off run on run 012 |
| Coverage, lines and branches | at least 90% | 99.4% of lines, 98.6% of branches | whole sign-off run on run 012 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | whole sign-off run on run 012 |
| Gate-level bench on the synthesized and the final netlist | every run passes | all 24 items pass | whole sign-off run on run 012 |
| Scan shift through every chain of the final netlist | every chain passes | 16 of 16 chains, 16,620 flops | run 012, `make signoff` (`scripts/scan_shift`) |
| Cells | at most 190,000 at synthesis | 96,002 (synthesis), 105,643 placed in the final layout | whole sign-off run on run 012 |
| SLVT share of cells | at most 32% | 4.7%; RVT 0.3% (final layout) | run 012, `scripts/vt_share` |
| Die area (frozen outline) | 53,400 to 53,500 um2 | 53,477 um2 (281.34 x 190.08 um) | whole sign-off run on run 012 |
| Starting utilization | 48% | 47.75% | floorplan of runs 010 to 012 |
| Port registers around their clock's mean | within 30 ps at every corner (specification); sign-off's clocks check allows 44.4 ps | gclk up to 35.6 ps at SS (`fetch.capture_data[20]`), 33.5 ps at TT and 34.5 ps at FF, none over 44.4 ps; hclk up to 7.2 ps against 125 ps. The specification's 30 ps is not met at gclk. | whole sign-off run on run 012 |
| Unit gate enables | met | +215.6 to +268.8 ps of setup at SS on the final layout (sort gate first), from sign-off's slack at each gate's enable pin | whole sign-off run on run 012 |
| Mean gclk insertion at SS | (for information) | 516.9 ps midway between early and late (sign-off's measure) | whole sign-off run on run 012 |
| Setup slack at SS | 0 | +2.5 ps in func (`batch_index[309]` to a sort stage key register); +137.6 ps at TT, +189.4 ps at FF | whole sign-off run on run 012 |
| Setup slack at SS after repair at global route | 0 | -8.0 ps, TNS -62.4 ps, the flow's SDC read on the global route's parasitics (run 010: -4.8 ps with an early reference register) | runs 011 and 012 |
| Hold slack | 0 | +0.7 ps at FF in func and in shift (list row to a list macro's write data); +13.7 ps at SS, +7.0 ps at TT | whole sign-off run on run 012 |
| Hold slack at FF after repair at global route | 0 | +0.8 ps (run 010: -0.5 ps) | runs 011 and 012 |
| Global route overflow | none | 0 | runs 011 and 012 |
| Detailed route violations | none | 0 after seven passes in 58 minutes on twelve threads (33,118 after the first) | run 012 |
| ECO on the routed database | every wire kept | 76 cells change flavour (9 delay buffers for the port registers, 12 cells for setup, 55 for hold); no net routed again | run 012, commit 75e3f20 |
| Idle standard-cell power | at most 15% of full load | 1.9% (estimate: typical-only SRAM views) | run 012 final netlist and SPEF, `make power-reports` (runs/012-power.txt) |
| Quarter-load standard-cell power | at most 40% of full load | 37.3% (estimate, as above) | run 012 final netlist and SPEF, `make power-reports` |
| Macro enables at idle | none | 0 | run 012 final netlist, `make power-reports` |
| Static IR drop | at most 2.4% at full load (3% at 1.25 times) | 2.11% on VDD, 1.66% on VSS; 2.63% and 2.08% at 1.25 times (estimates: typical-only SRAM views); maps in runs/012-ir-VDD.png and runs/012-ir-VSS.png | whole sign-off run on run 012, `make ir-maps` (runs/012-ir.txt) |
| RTL proof on the final netlist | equal to the RTL | passes, with 3 of 52,916 compare points resting on 20,000 random cycles | whole sign-off run on run 012 |
| DRC | no class of error beyond a stock block's | passes (no marker outside the 15 rules that stock blocks break; the deck ran on 116 of 580 windows) | whole sign-off run on run 012 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | whole sign-off run on run 012 |
| Routing | no violation, short or open | passes (0 of 107,752 signal nets open, 0 shorts) | whole sign-off run on run 012 |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | pass at every corner | whole sign-off run on run 012 |
| Hand-off views read back | flat figures within 2 ps of sign-off's; no model arc better than flat | passes: flat STA of each mode and corner equals sign-off's to 0.0 ps, and every model arc reads 0.05 to 1.3 ps worse than flat (release 1.0's own models read the SS input setup 48.3 ps better) | run 012's layout with the hand-off scripts of commit d9ef872, `make handoff-check` |
| CI time | aim 20 minutes | 29 minutes 4 seconds, passed, beside a global route and a power simulation on the same machine (21 minutes 26 seconds for 305caaf with nothing else running) | `.ci/run` on commit 7861ee1 in a fresh clone |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass; not applicable: lock (nothing to compare in that worktree), frozen, antenna, rebuilt, levels, faults, record | whole sign-off run on run 012, `make signoff` from a clean checkout, flow of commit 75e3f20 |
| Release bars | `signoff run --release` passes | SIGNOFF PASS under the release bars (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) | `signoff run --release` on run 012's final layout in this checkout |

## Release 1.1 targets

Release 1.1's targets, from run 014's sign-off run (flow of commit
7a1a8d2, RTL of 128e966), beside release 1.0's figures from run 012.
Run 014 is not signed off, and its netlist fails the RTL proof, so its
layout is a record of the tree, not a release.

| Target | Release 1.0 (run 012) | Run 014 | Met |
|---|---|---|---|
| Every limit of release 1.0 still passes | SIGNOFF PASS | SIGNOFF FAIL: equiv, gatesim, rtl (one cause), electrical, clocks (slew), slack (shift hold at FF), power and ir (not run, since the workload fails on the netlist) | no |
| Setup at SS at least +10 ps | +2.5 ps | +10.2 ps (+120.1 at TT, +170.0 at FF) | yes |
| Hold at least +2 ps at every corner and mode | +0.7 ps | func +11.0, +9.9 and +0.55 ps at SS, TT and FF; shift +11.0, +7.7 and -3.9 ps | no |
| Mean gclk insertion at SS at most 450 ps (sign-off's figure) | 516.9 ps | 408.7 ps (311.2 at TT, 258.2 at FF) | yes |
| At most 60 delay buffers in the tree, none BUFx12f | 328 (243 BUFx12f of the tree builder, 85 trims) | 149 trims, none BUFx12f (142 of them on port leaves) | no |
| At most half of the rebuild's 7,672 hold buffers (3,836) | 7,672 | 5,672 (macro pins 2,933 to 612, scan inputs 764 to 232, data inputs 2,434 to 3,608) | no |
| Clock tree power at full load at least 20% below 20.5 mW | 20.5 mW (estimate) | not measured: the workload fails on the netlist | not measured |
| Clock tree buffers | 2,970 | 983 | (for information) |
| Port registers of gclk around the mean | 35.6 ps at SS (sign-off allows 44.4) | 39.7 ps | inside 44.4 ps, not inside the specification's 30 ps |
| Clock pin slew at TT at most 60 ps | 41.6 ps | 100.2 ps (28 pins over) | no |
| Unit gate enables | +215.6 to +268.8 ps at SS | +276.0 to +351.2 ps at SS | yes |
| Detailed route | 0 violations, 58 minutes on twelve threads, 46.3 GB | 0 violations, 73.8 minutes on ten threads, 45.3 GB | yes |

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
another layout. At ten threads the detailed route of run 014 peaked at
45.3 GB of the machine's 47 GB (run 012 at twelve: 46.3 GB), which leaves
little room for anything else while it runs.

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
- `doc/release-1.0.rst`: the release note of release 1.0.
- `model/README.rst`: the protocol models and what they found.
- `tb/README.rst`: the testbench's runs and checks.
- `runs/runs.rst`: the table of runs and a record of each.

## Open items

Release 1.0's last whole sign-off run (run 012) has no miss. Release 1.1
is not made, and `signoff/pending` holds run 014's misses with their
figures. What is open or thin:

- Release 1.1's tree (runs/013-tree-trials.rst, runs/014-final.rst) is
  built without the tree builder's latency balancing. Leaf gates of 16
  registers or fewer drive them directly, deeper leaf gates hang higher on
  their unit's tree through taps as far as their enables allow, the macros
  hang 37 to 76 ps ahead of their units, the always-on registers sit behind one
  delay chain, and slow leaf nets hand half their pins to a clone of their
  driver. It brought the mean insertion from 516.9 to 408.7 ps and the
  tree buffers from 2,970 to 983, and setup to +10.2 ps.
- Run 014's misses, each fixed in the flow and not yet rebuilt: the
  always-on step moved 26 gated registers off their gates (commit ce28855,
  and `scripts/clock_gates` now stops the tree stage on such a change),
  and the global route's setup repair overloaded one net (commit b53ff72).
  Its 28 clock pins over 60 ps at TT and its shift hold of -3.9 ps at FF
  were not traced. Run 015 rebuilt the fixed tree to global route only.
- Delay cells: 149 against the target of 60, 142 of them trims of port
  leaves that came more than 30 ps early. The out unit's port registers sit
  below gates whose enables keep them from climbing, and the unit is held
  early so that its latest port leaf stays inside the band, which leaves
  its other port leaves early (DR-21 and DR-22 in doc/design_review.rst).
- Hold buffers: 5,672 against the target of 3,836. The macro pins and the
  scan inputs took 2,850 fewer than in release 1.0, but the data inputs
  1,174 more, which we take to come from subtrees of one unit that now hang
  at different depths. That was not traced path by path.
- Clock tree power was not measured on run 014, since the workload fails
  on its netlist. The tree holds a third of release 1.0's buffers.
- The review of the tree plan (doc/design_review.rst, DR-20 to DR-28)
  lists the plan's faults; DR-20 and DR-27 are addressed by the clones of
  slow leaf nets, the others stay open.
- ECO. A repair that adds cells still cannot be routed on this design, so
  the ECO changes only cell flavours of the same layout. It now repairs
  and reports hold in both modes, each in a session of its own, and gives
  a faster flavour to the driver of a net over its slew limit.
- Hand-off views: the models are now no more optimistic than flat timing
  (run 012's layout: -0.05 ps at worst against the SS input setup's
  +48.3 ps before), and the read-back fails on any optimistic arc. They
  were not written for run 014.
- Port registers: run 014 reaches 39.7 ps around gclk's mean against the
  specification's 30 ps (sign-off allows 44.4 ps).
- CI passed in a fresh clone of 7861ee1 in 29.1 minutes beside other
  runs, and took 21.4 minutes for 305caaf with the machine to itself,
  against an aim of 20.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
