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

![Final layout, run 010](runs/010-final.png)

**Status: not signed off.** The last whole sign-off run, on run 010's final
layout with the configuration of commit e464a89, ended `SIGNOFF OPEN`: 26
checks pass, routing, DRC, LVS, static IR drop, electrical rules and the RTL
proof among them, and two are open, each under its row of
`signoff/pending`. Setup misses by 50.7 ps at SS and hold by 5.0 ps at FF
(slack), and three port registers lie up to 49.3 ps from gclk's mean
against 44.4 ps (clocks). Run 010's detailed route ran to the end with no
violation, but its ECO, which repairs setup and hold on the routed
database, stopped in the router (DRT-1231), so the final layout was
finished from the routed database without it, copied by hand to the ECO's
output, a step that `make signoff` does not repeat (runs/010-route.rst).
Run 010 was built with the RTL of 128e966 and the flow of commit 48befc3. The
project's own scripts pass on that layout (IR maps, power reports, scan
shift, SLVT share, clock report) except the hand-off read-back, whose SS
Liberty model reads the input setup 50.5 ps better than flat timing
against a 50 ps tolerance. Runs 011 and 012 (runs/011-route.rst,
runs/012-final.rst) build the flow of commits cc9b8c2 and later, run 012
from a clean checkout; they reach the routed stage, and their ECO is
described under open items.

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
| Throughput, full load | at least 950 batches per 1,000 cycles | 999 | bench `+test=workload`, whole sign-off run on run 010 (RTL of 128e966) |
| Latency, beat accepted to slot references written | at most 24 cycles | 22 (worst run) | bench, whole sign-off run on run 010 |
| Bench runs | every run passes | 16 of 16 | whole sign-off run on run 010 |
| Coverage, lines and branches | at least 90% | 99.4% of lines, 98.6% of branches | whole sign-off run on run 010 |
| Mutants caught, all and control | at least 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | whole sign-off run on run 010 |
| Gate-level bench on the synthesized and the final netlist | every run passes | all 24 items pass | whole sign-off run on run 010 |
| Scan shift through every chain of the final netlist | every chain passes | 16 of 16 chains, 16,620 flops | run 010, `make signoff` (`scripts/scan_shift`) |
| Cells | at most 190,000 at synthesis | 96,002 (synthesis), 106,028 (final layout) | whole sign-off run on run 010 |
| SLVT share of cells | at most 32% | 4.7% (final layout) | run 010, `scripts/vt_share` |
| Die area (frozen outline) | 53,400 to 53,500 um2 | 53,477 um2 (281.34 x 190.08 um) | whole sign-off run on run 010 |
| Starting utilization | 48% | 47.75% | floorplan of run 010 |
| Port registers around their clock's mean | within 30 ps at every corner (specification); sign-off's clocks check allows 44.4 ps | gclk up to 49.3 ps at SS (`fetch.capture_valid`, 3 of 1,670 over 44.4 ps); every other clock, mode and corner within its band (gclk 42.6 ps at TT, 38.2 ps at FF; hclk 7.3 ps against 125 ps) | whole sign-off run on run 010 |
| Unit gate enables | met | +108.1 to +256.6 ps after the tree (run 008: -94.1 ps) | run 009 |
| Mean gclk insertion at SS | (for information) | 588.4 ps (run 008: 617.6 ps) | run 010 after the tree |
| Setup slack at SS | 0 | -50.7 ps in func, 40 endpoints, 0.29 ns in all (`m_axi_rdata` inputs behind hold buffers) | whole sign-off run on run 010 |
| Setup slack at SS after repair at global route | 0 | -4.8 ps, TNS -43.1 ps (run 009: -105.2 ps, TNS -17.4 ns) | run 010 |
| Hold slack | 0 | -5.0 ps at FF in func and in shift (19 endpoints, list queue entries to a spill macro's write data); at SS and TT met | whole sign-off run on run 010 |
| Hold slack at FF after repair at global route | 0 | -0.5 ps (run 009: -11.3 ps) | run 010 |
| Global route overflow | none | 0 | run 010 |
| Detailed route violations | none | 0 after eight passes in 59 minutes on twelve threads (33,112 after the first) | run 010 (run 006: 5,498 after two passes) |
| Idle standard-cell power | at most 15% of full load | 1.9% (estimate: typical-only SRAM views) | run 010 final netlist and SPEF, `make power-reports` (runs/010-power.txt) |
| Quarter-load standard-cell power | at most 40% of full load | 37.2% (estimate, as above) | run 010 final netlist and SPEF, `make power-reports` |
| Macro enables at idle | none | 0 | run 010 final netlist, `make power-reports` |
| Static IR drop | at most 2.4% at full load (3% at 1.25 times) | 2.10% on VDD, 1.66% on VSS; 2.63% and 2.08% at 1.25 times (estimates: typical-only SRAM views); maps in runs/010-ir-VDD.png and runs/010-ir-VSS.png | whole sign-off run on run 010, `make ir-maps` (runs/010-ir.txt) |
| RTL proof on the final netlist | equal to the RTL | passes, with 3 of 52,916 compare points resting on 20,000 random cycles | whole sign-off run on run 010 |
| DRC | no class of error beyond a stock block's | passes (no marker outside the 15 rules that stock blocks break; the deck ran on 116 of 580 windows) | whole sign-off run on run 010 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | whole sign-off run on run 010 |
| Slew, capacitance and fanout | within Liberty's and the SDC's limits | pass at every corner | whole sign-off run on run 010 |
| Hand-off views read back | flat figures within 2 ps of sign-off's, models within 50 ps | flat STA of each mode and corner equals sign-off's to 0.0 ps; the SS model's input setup reads 50.5 ps better than flat (fails) | run 010, `make handoff-check` |
| CI time | aim 20 minutes | 21 minutes 26 seconds, passed, with nothing else running (41 minutes at ff8d204) | CI of commit 305caaf in a fresh clone |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, slack and clocks open | whole sign-off run on run 010, configuration of commit e464a89 |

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
- `model/README.rst`: the protocol models and what they found.
- `tb/README.rst`: the testbench's runs and checks.
- `runs/runs.rst`: the table of runs and a record of each.

## Open items

The misses of the last whole sign-off run (run 010) stand in
`signoff/pending`. What limits each, and what else is open:

- Setup: -50.7 ps at SS in run 010's sign-off, 40 endpoints, the worst
  the `m_axi_rdata` capture flops behind seven hold buffers. The flow's
  own timing read that path 25 ps easier, because its stages read the SDC
  before any parasitics and `at_mean_arrival` then picked a reference
  register that came 22.6 ps before the clock's mean once extracted.
  Commit cc9b8c2 reads the SDC after the parasitics in every stage that
  repairs or reports on them (runs/011-route.rst); on run 010's routed
  database the flow then reads -50.6 ps, and runs 011 and 012 reach the
  routed stage at -27.5 and -21.9 ps with the inputs no longer among the
  worst paths (reorder-buffer beat registers are).
- Hold: -5.0 ps at FF in run 010 (-5.7 ps routed in run 012).
- Clocks: in run 010 `fetch.capture_valid` and two other port registers
  lay up to 49.3 ps after gclk's mean at SS, against 44.4 ps, below a chain
  of 19 delay buffers whose routed delay exceeds the tree stage's estimate.
  The ECO now gives such a chain's buffers the SLVT cell of the same size
  (commit 68ae011): 50.1 to 34.5 ps in run 012, no wire changed.
- ECO. A repair that adds hold buffers cannot be routed on this design:
  the incremental route stops with DRT-1231 at the same untouched flops
  (run 010's second attempt and run 012), and the whole signal route from
  the guides in the same session ended at 1,295 violations (run 012). The
  ECO therefore changes only cell flavours of the same layout: faster on
  setup paths, slower in front of hold endpoints, SLVT on port subtrees'
  delay buffers (commits fb089dd to 75e3f20). On run 012's routed database
  that reads setup +2.5 ps and hold +0.7 ps with every wire kept, not
  yet judged by a whole sign-off run.
- The clock tree still pads shallow subtrees with delay buffers (264 in
  runs 009 and 010, 588.4 ps of mean insertion in run 010). Our own padding
  of early subtrees brought the units within 27 ps of each other at 469 ps,
  but the always-on group and the port trims then undid it
  (runs/009-tree-trials.rst). The deep tree is what puts 5% OCV of some
  27 ps on each side of the input paths above.
- Hold buffers after the tree: 7,367 in run 010 (8,939 in run 009, 5,183
  in run 008).
- Hand-off views: `make handoff-check` on run 010 finds every flat figure
  equal to sign-off's, but the SS Liberty model's input setup 50.5 ps
  better than the flat figure against its 50 ps tolerance, since the model
  folds the clock tree into each arc and loses its early and late derates
  (row `handoff_check` in `signoff/pending`).
- CI took 21.4 minutes in a fresh clone of 305caaf against an aim of 20, with synthesis, floorplan and placement the long pole; the function checks beside them take under 4 minutes.

`BATCH` is 16. At 8 the first synthesis counted 64,747 cells against 92,939
at 16, nearer the planned 50,000, but a batch below 16 cannot take the
requirements' full load of one 16-bit beat a cycle (run 001 gives the
reasoning).
