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

**Status: not signed off.** The whole sign-off run on run 006's GDS ends
`SIGNOFF OPEN`: 21 checks pass, and rtl, routing, ir, drc, lvs, slack and
electrical are open, each miss under a row of `signoff/pending`
(runs/006-route.rst). Run 006 took the frozen RTL through the clock tree,
global route and two passes of detailed routing, which left 5,498
violations; DRC and LVS fail where the router left them. Run 007, a trial
to global route (runs/007-global-route.rst), judged the fixes that run
006's sign-off called for; run 008 takes them from the committed files
(runs/008-global-route.rst).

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
| Utilization of the final layout | (for information) | 51.7%: 15,545 um2 of cells and 10,771 um2 of macros in a 50,861 um2 core | whole sign-off run on run 006 (`runs/signoff.csv`) |
| Port registers around their clock's mean | within 30 ps at every corner | sign-off's clocks check passes on the final layout; the flow's own estimate after the tree gave gclk -15.7 to +30.8 ps at FF | whole sign-off run on run 006; run 006 after the tree |
| Setup slack at SS | 0 | -61.3 ps, 435 endpoints, 5.6 ns in all (func) | whole sign-off run on run 006 |
| Setup slack at SS, ideal clocks | 0 | +4.0 ps (placement) | CI placement of ef8ab4a |
| Setup slack at SS after repair at global route | 0 | -61.4 ps, TNS -36.8 ns (hold -0.5 ps at FF) | run 008, flow of 0a5e327 and 0a568b3 |
| Hold slack | 0 | -12.9 ps at FF in func (199 endpoints); in shift -42.0 ps at SS, -20.0 ps at FF (`scan_in` to a chain's first flop) | whole sign-off run on run 006 |
| Global route overflow | none | 0 | run 006 |
| Detailed route violations | none | 5,498 after the second pass (35,182 after the first) | run 006 |
| Idle standard-cell power | at most 15% of full load | 2.0% (estimate: typical-only SRAM views) | run 006 final netlist and SPEF, `scripts/power_share` |
| Quarter-load standard-cell power | at most 40% of full load | 36.1% (estimate, as above) | run 006 final netlist and SPEF, `scripts/power_share` |
| Macro enables at idle | none | 0 | run 006 final netlist, `scripts/power_share` |
| Static IR drop | at most 2.4% at full load | 3.07% on VDD, 2.63% on VSS (estimates: typical-only SRAM views); maps in runs/006-ir-VDD.png and runs/006-ir-VSS.png | whole sign-off run on run 006, `scripts/ir_maps` |
| DRC | clean | 11 of 14 rule items fail, 96 markers | whole sign-off run on run 006 |
| LVS | clean | 211 shorts, VDD to VSS among them | whole sign-off run on run 006 |
| Slew | at most 320 ps | 67 pins over at SS, 99 at FF, worst 442 ps | whole sign-off run on run 006 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass, 7 open | whole sign-off run on run 006, commit 058fee2's configuration |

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

The items that are not yet met stand in `signoff/pending`. In short:

- Detailed routing. Run 006 left 5,498 violations after two passes of the
  router (35,182 after the first), most of them end-of-line keep-outs on M2
  where the cells' pins are reached. Each pass takes an hour or more on
  eight threads and up to 43 GB. Sign-off's routing check fails 26 of its 30
  items and finds 349 shorts, and the GDS has 211 shorts in LVS (VDD to VSS
  among them) and 96 DRC markers, all where the router left violations.
- Setup at SS misses by 61 ps on run 006 (435 endpoints), on flops behind
  leaf gates whose enables follow `vd_ready`. The synthesis of ef8ab4a keeps
  those flops off the gates; run 007 reached -48.7 ps after repair at
  global route (run 006: -80.9 ps). Its worst paths end at leaf gates whose
  enables follow `m_axi_rvalid`, whose cone synthesis should take off the
  gates next, and at data inputs fed from `vd_ready` (about -40 ps).
- Hold misses by 12.9 ps at FF in func (a list register to a list macro's
  write data) and by up to 42 ps in shift from `scan_in` to each chain's
  first flop, which the flow had never repaired because the functional
  constraints cut the scan inputs. The flow now repairs hold in shift under
  the shift constraints after the tree (`flow/shift_hold.tcl`).
- Slew exceeds the 320 ps limit on 67 pins at SS and 99 at FF (worst
  442 ps, long nets whose estimate passed at global route). Global route
  now repairs with a margin, and the ECO stage repairs slew too.
- Static IR drop is 3.07% on VDD and 2.63% on VSS against 2.4%, worst at
  the north and east edges where no bump's pad lies wholly over the core.
  The M8 and M9 mesh now has twice the metal per net; not yet judged.
- The RTL proof pairs 525 RTL registers and 418 netlist registers with
  nothing, so 7,446 registers' next states differ, while the same netlist
  passes the gate-level bench and the equivalence with the synthesized
  netlist. Synthesis had merged each register array's words into one wide
  word, named after the first; it now maps arrays word by word, and the
  check, run alone on run 008's netlist after the tree, passes (7 of 7
  items). Not yet judged on a final layout.
- Hold repair after the tree added many buffers on scan inputs between
  subtrees (10,262 of 15,289 in run 007). Chains are now stitched along
  clock-gate groups, and run 008 needed 5,183 hold buffers after the tree.
- Run 008's tree is deeper than run 007's (617.6 ps mean insertion at SS
  against 581.2), its port registers of gclk lie up to +44.9 ps from their
  mean (outside the 30 ps band), and its worst setup paths after the tree
  end at two unit gates' enables (-94 ps), which pay the whole insertion
  delay. After repair at global route it reaches -61.4 ps (TNS -36.8 ns)
  with no overflow and hold at -0.5 ps. Detailed routing waits until the
  tree is made shallower and setup is nearly met at global route.
- The tree pads its shallow branches with delay chains, so insertion is
  about 575 ps at SS.
- The power shares are measured on run 006's netlist, whose synthesis
  still gates the flops that follow `vd_ready` and `pa_ready`; they must
  be measured again on a netlist with the later synthesis.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
