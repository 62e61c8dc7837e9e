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

**Status: not signed off.** The RTL and testbench are complete and the flow
runs through placement. Placed timing misses its aim, and the clock tree,
routing, GDS and the full sign-off run are still open (see Open items).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, commit 924dab0 |
| Latency, R handshake to `pa_valid` | at most 24 cycles | 20 | bench, worst run, commit 924dab0 |
| Bench runs | every run passes | 12 of 12 | `signoff run --only bench`, commit 924dab0 |
| Coverage, lines and branches | at least 90% | 99.3% of lines, 98.5% of branches | `signoff run --only coverage`, commit 924dab0 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `signoff run --only mutants`, commit 924dab0 |
| Setup slack at SS, placed | no worse than -44 ps (placement aim), 0 at sign-off | -120 ps (TNS -8.4 ns) | run 003, commit 924dab0 |
| Cells | at most 100,000 | 89,846 (placed) | run 003 |
| SLVT share of cells | at most 32% | 3.5% (placed) | run 003, `scripts/vt_share` |
| Starting utilization | 48% | 48.08% (48.19% after placement) | run 003 |
| Idle standard-cell power | at most 15% of full load | 1.6% (estimate, synthesized netlist, no parasitics) | `scripts/power_share` on the run 001 netlist |
| Quarter-load standard-cell power | at most 40% of full load | 43.6% (estimate, as above) | `scripts/power_share` on the run 001 netlist |
| Macro enables at idle | none | 0 | `scripts/power_share` on the run 001 netlist |
| Static IR drop | at most 2.4% at full load | not run | |
| Timing at FF (hold), both modes | no violation | not run after a clock tree | |

## Using the repository

The tools are the ones installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which
is the project's sign-off. The ASAP7 platform of OpenROAD-flow-scripts is read
where it lies (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make test` | The CI run: bench and mutants through `signoff`, synthesis, floorplan and placement, the early sign-off check on the placed database, the floorplan check and the four-state check |
| `make synth`, `make floorplan`, `make place` | One stage; a stage runs again only when the content of its inputs changes |
| `make model` | The Murphi protocol models (installs `rumur` if missing) |
| `make power-share NETLIST=... SPEF=...` | Idle and quarter-load power as shares of full load |
| `make signoff` | The whole sign-off run; needs the stages after placement, which are still open |

`build/` holds every stage's database and report and is not committed.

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

- Placed timing at SS misses the aim of -44 ps: -120 ps in run 003. The
  worst paths start at `pa_ready` and `pa_release`, which arrive 400 ps into
  the cycle and still reach the credit logic, and at the decoder's byte
  alignment. The record of run 003 gives the fix for each.
- Quarter-load standard-cell power is 43.6% of full load against 40%, an
  estimate on the synthesized netlist without parasitics. 768 reorder-buffer
  status flops are clocked by the fetch gate with no leaf gate and hardly drop
  from full load.
- The clock tree, routing, GDS, the hand-off views and a whole sign-off run
  have not been made on the committed design, so every check that needs the
  final layout is open: timing with parasitics at SS and FF in both modes,
  clock skew and port spread, IR drop, power, DRC, LVS, equivalence, gate-level
  simulation and crossings.
- The scan shift simulation through every chain is not written yet.
- The design is one flat level, so no flat-timing script across levels is
  needed.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
