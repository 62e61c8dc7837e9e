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

![Final layout, run 006](runs/006-final.png)

**Status: not signed off.** The only whole sign-off run, on run 006's GDS,
ended `SIGNOFF OPEN`: 21 checks pass, and rtl, routing, ir, drc, lvs, slack
and electrical are open, each miss under a row of `signoff/pending`
(runs/006-route.rst). Since then the RTL changed at the ports and the unit
gate enables, the floorplan takes the frozen outline, placement spreads
the cells over the whole core, and the tree places each unit gate among its
registers. Run 009 took that design to global route with no overflow and
-105.2 ps of setup after repair (runs/009-global-route.rst). Run 010, the
same design with SLVT allowed in the tree's setup repair, reaches global
route at -4.8 ps of setup and -0.5 ps of hold with no overflow
(runs/010-route.rst). Its detailed route ran to the end with no violation
and missed setup by 26.0 ps and hold by 5.0 ps after extraction; its ECO,
GDS and sign-off run are not yet finished.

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
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, CI of commit 300b55d (RTL of 128e966) |
| Latency, beat accepted to slot references written | at most 24 cycles | 22 (worst run) | bench, CI of commit 300b55d |
| Bench runs | every run passes | 16 of 16 | `signoff run --only bench`, CI of commit 300b55d |
| Coverage, lines and branches | at least 90% | 99.4% of lines, 98.6% of branches | `signoff run --only coverage`, CI of commit 300b55d |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff run --only mutants`, CI of commit 300b55d |
| Gate-level bench on the synthesized and the final netlist | every run passes | all 24 items pass | whole sign-off run on run 006 (RTL of 8451cb2) |
| Scan shift through every chain of the final netlist | every chain passes | 16 of 16 chains, 16,627 flops | run 006, `scripts/scan_shift` |
| Cells | at most 190,000 at synthesis | 96,012 (synthesis), 94,334 (placed) | run 009 |
| SLVT share of cells | at most 32% | 4.7% (global route, run 010); 3.8% (placed, run 009); 3.2% (final, run 006) | `scripts/vt_share` |
| Die area (frozen outline) | 53,400 to 53,500 um2 | 53,477 um2 (281.34 x 190.08 um) | floorplan of run 009 |
| Starting utilization | 48% | 47.75% | floorplan of run 009 |
| Port registers around their clock's mean | within 30 ps at every corner | flow's estimate after the tree: gclk -31.8 to +33.4 ps at SS, -21.0 to +28.9 ps at FF; sign-off's clocks check passes on run 006's final layout | run 010 after the tree; whole sign-off run on run 006 |
| Unit gate enables | met | +108.1 to +256.6 ps after the tree (run 008: -94.1 ps) | run 009 |
| Mean gclk insertion at SS | (for information) | 588.4 ps (run 008: 617.6 ps) | run 010 after the tree |
| Setup slack at SS | 0 | -61.3 ps, 435 endpoints, 5.6 ns in all (func) | whole sign-off run on run 006 |
| Setup slack at SS after repair at global route | 0 | -4.8 ps, TNS -43.1 ps (run 009: -105.2 ps, TNS -17.4 ns) | run 010 |
| Hold slack | 0 | -12.9 ps at FF in func (199 endpoints); in shift -42.0 ps at SS, -20.0 ps at FF (`scan_in` to a chain's first flop) | whole sign-off run on run 006 |
| Hold slack at FF after repair at global route | 0 | -0.5 ps (run 009: -11.3 ps) | run 010 |
| Global route overflow | none | 0 | run 010 |
| Detailed route violations | none | 0 after eight passes in 59 minutes on twelve threads (33,112 after the first) | run 010 (run 006: 5,498 after two passes) |
| Idle standard-cell power | at most 15% of full load | 2.0% (estimate: typical-only SRAM views) | run 006 final netlist and SPEF, `make power-reports` (runs/006-power.txt) |
| Quarter-load standard-cell power | at most 40% of full load | 36.1% (estimate, as above) | run 006 final netlist and SPEF, `make power-reports` |
| Macro enables at idle | none | 0 | run 006 final netlist, `make power-reports` |
| Static IR drop | at most 2.4% at full load (3% at 1.25 times) | 3.07% on VDD, 2.63% on VSS; 3.84% and 3.28% at 1.25 times (estimates: typical-only SRAM views); maps in runs/006-ir-VDD.png and runs/006-ir-VSS.png | whole sign-off run on run 006, `make ir-maps` (runs/006-ir.txt) |
| DRC | clean | 11 of 14 rule items fail, 96 markers | whole sign-off run on run 006 |
| LVS | clean | 211 shorts, VDD to VSS among them | whole sign-off run on run 006 |
| Slew | at most 320 ps | 67 pins over at SS, 99 at FF, worst 442 ps | whole sign-off run on run 006 |
| Hand-off views read back | figures equal the sign-off run's | flat STA of each mode and corner equals sign-off's slack to 2 ps | run 006, `make handoff-check` |
| CI time | aim 20 minutes | 41 minutes (placement alone 27) | CI of commit ff8d204 in a fresh clone |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass, 7 open | whole sign-off run on run 006, commit 058fee2's configuration |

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
- `model/README.rst`: the protocol models and what they found.
- `tb/README.rst`: the testbench's runs and checks.
- `runs/runs.rst`: the table of runs and a record of each.

## Open items

The misses of the last whole sign-off run (run 006) stand in
`signoff/pending`. What we know of them since, and what limits each:

- Setup. Run 010 reaches -4.8 ps after repair at global route (TNS
  -43.1 ps, 13 endpoints: sort lanes and the reorder buffer's beat
  register). The tree's setup repair now may swap cells to SLVT, as the
  repair at global route may, and took the tree from -207.4 to -17.9 ps,
  where LVT alone had stopped at -108.5 ps in run 009. The one-cycle credit
  update into `batch_credit` (725 ps of logic in run 009) left the worst
  paths; SLVT stands at 4.7% of cells against 32%. Setup after detailed
  routing and extraction is not yet measured.
- Hold. Run 006 missed by 12.9 ps at FF in func and by 42.0 ps in shift
  from `scan_in`. The flow's shift analysis had read the kit's clock gates,
  whose `when` condition left every gated flop unclocked in shift, so the
  flow never saw those paths; the shift hold session now reads copies
  without the condition (`scripts/clock_gate_liberty`). Run 010 ends global
  route at -0.5 ps at FF, and its shift hold session
  repaired `scan_in` paths from -55.5 ps at SS to +24.7 ps.
- Detailed routing, DRC and LVS. Run 006 left 5,498 violations after two
  passes, and DRC and LVS failed where the router left them. Run 010's
  router ran to the end in one run and left none, after eight passes in 59
  minutes on twelve threads and at most 46.6 GB, so the spread and padded
  placement of run 009 needed no change of the router's input. After
  extraction that route missed setup by 26.0 ps and hold by 5.0 ps, which
  the ECO repairs. DRC and LVS on its GDS are not yet run.
- Slew: 67 pins over 320 ps at SS in run 006. Global route and the ECO now
  repair with a margin; not yet judged on a routed layout.
- Static IR drop: 3.07% on VDD and 2.63% on VSS in run 006 (3.84% and
  3.28% at 1.25 times full load against 3%), worst at the north and east
  edges. The M8 and M9 mesh now has twice the metal per net; not yet judged.
- The RTL proof passes on run 008's tree netlist (run alone), not yet on a
  final layout.
- The clock tree still pads shallow subtrees with delay buffers (264 in
  runs 009 and 010, 588.4 ps of mean insertion in run 010). Our own padding of early subtrees
  brought the units within 27 ps of each other at 469 ps, but the
  always-on group and the port trims then undid it (runs/009-tree-trials.rst).
- Hold buffers after the tree: 7,367 in run 010, with each macro brought
  towards 25 ps ahead of its unit and the R data capture leaves at 15 ps
  before the mean (8,939 in run 009, 5,183 in run 008).
- Power shares, IR maps and the hand-off views come from run 006's
  netlist, before the RTL change of 128e966.
- CI takes 41 minutes against an aim of 20; placement alone takes 27.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
