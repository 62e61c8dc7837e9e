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

![Placed design, run 002](runs/002-first-placement.png)

**Status: not signed off.** The RTL and testbench are complete and the flow
runs through placement. Placed timing misses its aim, and the clock tree,
routing, GDS and the full sign-off run are still open (see Open items).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, RTL at STATUS_COMMIT |
| Latency, R handshake to `pa_valid` | at most 24 cycles | 20 | bench, worst run, RTL at STATUS_COMMIT |
| Bench runs | 12 of 12 pass | STATUS_BENCH | `signoff run --only bench`, STATUS_COMMIT |
| Coverage, lines and branches | at least 90% | passed (3 of 3 items) | `signoff run --only coverage`, 5fabc18 |
| Mutants, all and control | 26 of 30, 14 of 20 | STATUS_MUTANTS | `signoff run --only mutants` |
| Setup slack at SS, placed | no worse than -44 ps (placement aim), 0 at sign-off | -267 ps | run 002 |
| Cells | at most 100,000 | 92,939 (synthesis), 98,728 (placed) | runs 001, 002 |
| SLVT share of cells | at most 32% | 7.8% (placed) | run 002, `scripts/vt_share` |
| Starting utilization | 48% | 48.11% | run 002 |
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

STATUS_OPEN
