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

**Status: not signed off.** Every stage of the flow is written and run 005
has taken the design through the clock tree, global route and the first pass
of detailed route. A clean detailed route, GDS and the whole sign-off run are
still open, and setup at SS misses
at the clock gates' enables (see Open items and `signoff/pending`).

**RTL freeze: commit 8451cb2.** The RTL of commit cebcb28 was frozen with the
bench cases of 03ea5b4, and 8451cb2 adds the third register of the
slot-reference queue that design review DR-18 called for. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, commit 8451cb2 |
| Latency, beat accepted to slot references written | at most 24 cycles | 22 (worst run) | bench, commit 8451cb2 |
| Bench runs | every run passes | 12 of 12 | `signoff run --only bench`, commit 8451cb2 |
| Coverage, lines and branches | at least 90% | 99.4% of lines, 98.6% of branches | `signoff run --only coverage`, commit 8451cb2 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `signoff run --only mutants`, commit 8451cb2 |
| Gate-level bench on the synthesized netlist | every run passes | 12 of 12 from all four starts | `signoff run --only gatesim` (synthesized part), commit 8451cb2 |
| Cells | at most 100,000 at synthesis | 95,403 (synthesis), 93,096 (placed) | run 005 |
| SLVT share of cells | at most 32% | 3.8% (placed) | run 005, `scripts/vt_share` |
| Starting utilization | 48% | 48.1% (48.2% after placement) | run 005 |
| Port registers around their clock's mean | within 30 ps at every corner | -13.8 to +20.2 ps (gclk), -4.2 to +7.4 ps (hclk) | run 005, after the tree |
| Setup slack at SS | 0 | -93.3 ps, TNS -12.8 ns (after repair at global route) | run 005 |
| Hold slack at FF | 0 | +3.6 ps (after repair at global route) | run 005 |
| Global route overflow | none | 0 | run 005 |
| Idle standard-cell power | at most 15% of full load | 2.5% (estimate, clock-tree netlist, no parasitics) | run 005, `scripts/power_share` |
| Quarter-load standard-cell power | at most 40% of full load | 34.3% (estimate, as above) | run 005, `scripts/power_share` |
| Macro enables at idle | none | 0 | run 005, `scripts/power_share` |
| Static IR drop | at most 2.4% at full load | not run | |
| DRC, LVS, routing, timing with parasitics | clean | not run | |

## Using the repository

The tools are the ones installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which
is the project's sign-off. The ASAP7 platform of OpenROAD-flow-scripts is read
where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make test` | The CI run: bench, coverage and mutants through `signoff`, synthesis, floorplan and placement, the early sign-off check on the placed database, the floorplan check and the four-state check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | One stage each; a stage runs again only when the content of its inputs changes |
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

- Run 005 did not finish detailed routing. The router's first pass took 57
  minutes and 40 GB and left 41,016 violations, most of them on M2, so no GDS
  exists yet and no whole sign-off run has been made. The global route now
  keeps more of M2 and M3 in reserve, untried. Every check that
  needs the final layout is open: timing with parasitics at SS and FF in both
  modes, clocks, electrical, IR drop, power, DRC, LVS, routing, equivalence,
  gate-level simulation of the final netlist and crossings.
- Setup at SS misses by 93 ps after repair at global route. Every worst path
  ends at a clock gate's enable: the leaf gates that synthesis infers on
  registers enabled by `vd_ready`, `pa_ready` and `m_axi_arready`, and the unit
  gates at the root, whose enables start about 600 ps of tree later. The
  record of run 005 gives the two changes for the next run.
- The tree pads its shallow branches with delay chains to match the branch
  through a unit gate and a leaf gate, so insertion is about 620 ps at SS and
  the tree's repair added 16,423 hold buffers (runs 004 and 005).
- Run 005 was made on the RTL of cebcb28, before the third register of the
  slot-reference queue. Its physical figures stand for 8451cb2 only until the
  next run.
- The power shares are estimates on the clock-tree netlist without
  parasitics. The scan shift simulation and the IR maps have not yet run on a
  final netlist and a sign-off run.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
