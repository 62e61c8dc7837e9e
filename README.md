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

![Placed design, run 003](runs/003-placement.png)

**Status: not signed off.** Every stage of the flow is written. Run 006
took the frozen RTL through the clock tree, global route and two passes of
detailed routing, which left 5,498 violations (35,182 after the first pass;
run 005: 41,016), to a GDS. The whole sign-off run on it had judged 29 of
its 34 checks when the session ended and has no verdict
(runs/006-route.rst): DRC and LVS fail where the router left violations,
and setup, hold, slew and IR drop miss (see Open items and
`signoff/pending`).

**RTL freeze: commit 8451cb2.** The RTL of commit cebcb28 was frozen with the
bench cases of 03ea5b4, and 8451cb2 adds the third register of the
slot-reference queue that design review DR-18 called for. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, commit 8451cb2 |
| Latency, beat accepted to slot references written | at most 24 cycles | 22 (worst run) | bench, commit 8451cb2 |
| Bench runs | every run passes | 16 of 16 | `signoff run --only bench`, CI of commit ef8ab4a (RTL of 8451cb2) |
| Coverage, lines and branches | at least 90% | 99.4% of lines, 98.6% of branches | `signoff run --only coverage`, commit 8451cb2 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `signoff run --only mutants`, commit 8451cb2 |
| Gate-level bench on the synthesized and the final netlist | every run passes | all 24 items pass | whole sign-off run on run 006 |
| Scan shift through every chain of the final netlist | every chain passes | 16 of 16 chains, 16,627 flops | run 006, `scripts/scan_shift` |
| Cells | at most 100,000 at synthesis | 96,076 (synthesis), 93,696 (placed) | run 006 (synthesis script of 8639806) |
| Cells with the synthesis of ef8ab4a | at most 100,000 at synthesis | 98,127 (synthesis), 95,657 (placed) | CI placement of ef8ab4a |
| SLVT share of cells | at most 32% | 4.0% (placed), 3.2% (final, 115,194 cells) | run 006, `scripts/vt_share` |
| Starting utilization | 48% | 48.08% | run 006 |
| Port registers around their clock's mean | within 30 ps at every corner | sign-off's clocks check passes on the final layout; the flow's own estimate after the tree gave gclk -15.7 to +30.8 ps at FF | whole sign-off run on run 006; run 006 after the tree |
| Setup slack at SS | 0 | -61.3 ps, 435 endpoints, 5.6 ns in all (func) | whole sign-off run on run 006 |
| Setup slack at SS, ideal clocks | 0 | +4.0 ps (placement) | CI placement of ef8ab4a |
| Hold slack | 0 | -12.9 ps at FF in func (199 endpoints); in shift -20.0 ps at FF and -42.0 ps at SS | whole sign-off run on run 006 |
| Global route overflow | none | 0 | run 006 |
| Detailed route violations | none | 5,498 after the second pass (35,182 after the first) | run 006 |
| Idle standard-cell power | at most 15% of full load | 2.5% (estimate, clock-tree netlist, no parasitics) | run 005, `scripts/power_share` |
| Quarter-load standard-cell power | at most 40% of full load | 34.3% (estimate, as above) | run 005, `scripts/power_share` |
| Macro enables at idle | none | 0 | run 005, `scripts/power_share` |
| Static IR drop | at most 2.4% at full load | 3.07% on VDD, 2.63% on VSS (estimates: typical-only SRAM views) | whole sign-off run on run 006 |
| DRC | clean | 11 of 14 rule items fail, 96 markers | whole sign-off run on run 006 |
| LVS | clean | 211 shorts, VDD to VSS among them | whole sign-off run on run 006 |

## Using the repository

The tools are the ones installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which
is the project's sign-off. The ASAP7 platform of OpenROAD-flow-scripts is read
where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make test` | The CI run: bench, coverage and mutants through `signoff`, synthesis, floorplan and placement, the early sign-off check on the placed database, the floorplan check and the four-state check |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `finish` | One stage each; a stage runs again only when the content of its inputs changes |
| `make finish` | Also writes the hand-off views: GDS, DEF, netlist, SPEF, SDC, LEF and a Liberty view for each of SS and FF |
| `make signoff` | Builds through `finish`, runs `signoff` on the whole design, then the project's own checks: IR maps, power shares, scan shift, SLVT share and the clock report |
| `make power-share NETLIST=... SPEF=...` | Idle and quarter-load power as shares of full load |
| `make scan-shift NETLIST=...` | Shifts a pattern through all 16 scan chains of a gate-level netlist |
| `make ir-maps` | One static IR drop map per rail from the last sign-off run |
| `make bumps` | Writes the bump feed points of `signoff/grunion_vru.bumps.toml` from the floorplan |
| `make model` | The Murphi protocol models (installs `rumur` if missing) |

`build/` holds every stage's database and report and is not committed. The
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

The items that are not yet met stand in `signoff/pending`. In short:

- Run 006 (runs/006-route.rst) left 5,498 violations after two passes of
  the detailed router (35,182 after the first), most of them end-of-line
  keep-outs on M2 where the cells' pins are reached; keeping more of M2 and
  M3 in reserve at global route took 14% off run 005's first-pass count.
  Each pass takes an hour or more on eight threads and up to 43 GB. Where
  the router left violations, the GDS has 211 shorts in LVS (VDD to VSS
  among them) and 96 DRC markers.
- The whole sign-off run on run 006 did not end: routing, goals, faults,
  record and levels were still running after 70 minutes (clocks, sdc,
  constrained and exceptions passed), so there is no verdict, no `runs/signoff.csv` and
  no IR maps from it. It also lists: 9,174 clock-domain
  crossings with no `[[crossing]]` entry (the command queue's
  synchronizers and the command entries that gclk reads), 28 constant
  outputs and 11 unread inputs not yet listed with reasons, and an RTL
  proof that leaves 525 RTL registers and 418 netlist registers without a
  partner and finds 7,446 registers' next states differing, while the same
  netlist passes the gate-level bench and the equivalence with the
  synthesized netlist.
- `scripts/power_share` failed on the final netlist: each power session of
  `sta` stopped with `Error: stoll`, so there is no idle or quarter-load
  share of the final netlist; the idle run asserted no macro enable.
- Setup at SS misses by 61 ps in the sign-off run of run 006 (435
  endpoints). Its worst paths run from `vd_ready`, which arrives 320 ps into
  the cycle, to the list's queue entries; after repair at global route the
  worst paths ended at the enables of leaf clock gates that follow
  `vd_ready` and `pa_ready`. The synthesis script of run 006 (8639806) kept
  only the cone of `m_axi_arready` off the gates; commit ef8ab4a keeps all
  three cones off (1,723 flops), and its CI placement meets setup with ideal
  clocks (+4.0 ps). It has not yet been taken through the tree and routing.
  The 1,723 flops then see every clock edge, so the power shares must be
  measured again. Hold misses by 12.9 ps at FF in func (a list register to a
  list macro's write data) and by up to 42 ps in shift (`scan_in[14]`).
- The tree pads its shallow branches with delay chains to match the branch
  through a unit gate and a leaf gate, so insertion is about 575 ps at SS,
  and repair added 9,109 hold buffers after the tree and 2,586 at global
  route in run 006. Hold repair at global route took 70 minutes on scan
  paths between subtrees.
- After the tree of run 006, the flow's own estimate put port registers of
  gclk from -15.7 to +30.8 ps of their mean at FF, since the tree is
  balanced at SS only; sign-off's clocks check passes on the final layout.
- The power shares in the table are estimates from run 005 on the
  clock-tree netlist of cebcb28 without parasitics.
- The bump feed points in `signoff/grunion_vru.bumps.toml` follow the die of
  run 006's floorplan. The die is sized from the synthesized netlist, so they
  must be written again (`make bumps`) with the next floorplan.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
