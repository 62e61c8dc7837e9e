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

![Final layout, run 012](runs/012-final.png)

**Status: signed off.** `make signoff` from a clean checkout (run 012, RTL
of commit 128e966, flow of commit 75e3f20) ended `SIGNOFF PASS`: 27 checks
pass, none is open, and the project's own scripts pass on the final layout
(IR maps, power reports, scan shift, SLVT share, clock report, and the
hand-off read-back). `signoff/pending` is empty. The build started in an
empty build folder of a fresh worktree and was run as several make calls,
so that only one detailed route used the machine's memory at a time; the
worktree moved from commit 68ae011 to 75e3f20 between them, and only the
ECO stage and what follows it changed (runs/012-final.rst). Two notes on
that verdict: the sign-off command's lock check had nothing to compare in
that worktree, which has no locked limits beside it (it passes in this
checkout and in CI); and the detailed router did not repeat itself across
runs 011 and 012 from equal global routes, so another build gives another
routed layout, whose ECO figures can differ from run 012's (setup +2.5 ps,
hold +0.7 ps). The release run (`signoff run --release`) on the same
layout in this checkout also ended `SIGNOFF PASS` (29 checks, lock and
record among them); this is release 1.0 (doc/release-1.0.rst).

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
| Unit gate enables | met | +108.1 to +256.6 ps after the tree (run 008: -94.1 ps) | run 009 |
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
| Hand-off views read back | flat figures within 2 ps of sign-off's, models within 50 ps | passes: flat STA of each mode and corner equals sign-off's to 0.0 ps; the models read up to 48.3 ps better than flat (SS input setup) | run 012, `make handoff-check` |
| CI time | aim 20 minutes | 21 minutes 26 seconds, passed, with nothing else running (41 minutes at ff8d204); not measured again since | CI of commit 305caaf in a fresh clone |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass; not applicable: lock (nothing to compare in that worktree), frozen, antenna, rebuilt, levels, faults, record | whole sign-off run on run 012, `make signoff` from a clean checkout, flow of commit 75e3f20 |
| Release bars | `signoff run --release` passes | SIGNOFF PASS under the release bars (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) | `signoff run --release` on run 012's final layout in this checkout |

## Using the repository

The tools are the ones installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which
is the project's sign-off. The ASAP7 platform of OpenROAD-flow-scripts is read
where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make test` | The CI run: bench, coverage and mutants through `signoff` beside synthesis, floorplan and placement, then the early sign-off check on the placed database, the floorplan check and the four-state check |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `finish` | One stage each; a stage runs again only when the content of its inputs changes |
| `make finish` | Also writes the flow's own views of the final database (GDS, DEF, netlist, SPEF, SDC, LEF, Liberty at SS and FF) and the layout picture |
| `make signoff` | Builds through `finish`, runs `signoff` on the whole design, then the project's own checks: IR maps, power reports, scan shift, SLVT share and the clock report |
| `make release` | `make signoff` under the sign-off command's release bars (`--release`), where nothing may be open |
| `make power-reports NETLIST=... SPEF=...` | Idle and quarter-load power reports against full load, from the bench's activity (`make power-share` gives the shares alone) |
| `make handoff`, `make handoff-check` | The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, one stand-alone SDC per mode and corner) and their read-back against the last sign-off run |
| `make scan-shift NETLIST=...` | Shifts a pattern through all 16 scan chains of a gate-level netlist |
| `make ir-maps` | One static IR drop map per rail from the last sign-off run |
| `make bumps` | Writes the bump feed points of `signoff/grunion_vru.bumps.toml` from the floorplan |
| `make model` | The Murphi protocol models (installs `rumur` if missing) |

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

The last whole sign-off run (run 012) has no miss, and `signoff/pending`
is empty. What is still open or thin:

- Release 1.0 is made: `signoff run --release` on run 012's final layout
  in this checkout ended `SIGNOFF PASS`, and doc/release-1.0.rst gives its
  content, the commits its figures come from and these open items.
- Margins. Setup is met by 2.5 ps at SS and hold by 0.7 ps at FF. The
  ECO keeps them that small on purpose, since it moves no wire and its
  timing is the extracted timing that sign-off repeats (to 0.0 ps in the
  hand-off check). But the detailed router did not repeat itself across
  runs 011 and 012 from equal global routes (32,896 and 33,118 violations
  after the first pass, -27.5 and -21.9 ps routed), so another build from
  a clean checkout gives another routed layout, and its ECO need not close
  the same way.
- The flow's timing before run 011 read input paths 25 ps easier than
  sign-off: its stages read the SDC before any parasitics, and
  `at_mean_arrival` then picked a reference register 22.6 ps before the
  clock's mean once extracted. Commit cc9b8c2 reads the SDC after the
  parasitics in every stage that repairs or reports on them
  (runs/011-route.rst).
- Port registers: sign-off allows 44.4 ps around gclk's mean, the
  specification asks 30 ps, and run 012 reaches 35.6 ps at SS. The tree
  stage balances subtrees on the placement's wire estimate, and chains of
  the tree builder's delay buffers came out up to 50 ps late once routed
  (the fetch unit's register gate, 19 buffers). The ECO gives such a
  chain's buffers the SLVT cell of the same size (commit 68ae011), which
  brought that subtree from 50.1 to 34.5 ps; the registers left between 35
  and 40 ps have no delay chain above them.
- ECO. A repair that adds cells cannot be routed on this design: the
  incremental route stops with DRT-1231 at the same two untouched flops
  (run 010's second attempt and run 012), and the whole signal route from
  the guides in the same session ended at 1,295 violations (run 012). The
  ECO therefore changes only cell flavours of the same layout (commits
  fb089dd to 75e3f20), and its route stage has nothing to route; a design
  whose routed misses need new cells has no working ECO yet.
- The clock tree still pads shallow subtrees with delay buffers (264 in
  runs 009 to 012, about 589 ps of mean insertion after the tree,
  516.9 ps midway between early and late in sign-off). Our own padding of
  early subtrees brought the units within 27 ps of each other at 469 ps,
  but the always-on group and the port trims then undid it
  (runs/009-tree-trials.rst).
- Hold buffers after the tree: 7,367 in runs 010 to 012 (8,939 in run
  009, 5,183 in run 008).
- Hand-off views pass, with the SS Liberty model's input setup 48.3 ps
  better than flat timing against the check's 50 ps: the model folds the
  clock tree into each arc and loses its early and late derates.
- CI took 21.4 minutes in a fresh clone of 305caaf against an aim of 20,
  with synthesis, floorplan and placement the long pole; the function
  checks beside them take under 4 minutes. It has not been timed again.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
