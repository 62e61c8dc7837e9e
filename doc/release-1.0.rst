Grunion-VRU release 1.0
=======================

What the release contains
-------------------------

Release 1.0 is the index fetch and vertex reuse unit ``grunion_vru`` at full
size (``BATCH`` 16, ten fakeram macros, one flat level) in ASAP7 at
1.125 GHz, signed off by the project's sign-off command:

- RTL of commit 128e966 (``rtl/``), with its testbench (``tb/``), protocol
  models (``model/``) and constraints (``constraints/func.sdc`` and
  ``constraints/shift.sdc``).
- The physical flow (``flow/``) and the project's own checks
  (``scripts/``), which rebuild the layout from the RTL with ``make
  signoff``. The flow of this release is that of commit 75e3f20.
- The sign-off configuration and limits (``signoff/``), with an empty
  pending list.
- Records of every run that decided something (``runs/``), the
  specification, the interface, the design review and the notes for chip
  integration (``doc/``).

Built views are not committed: ``make finish`` writes the flow's views of
the final database and ``make handoff`` the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, one SDC per mode and corner); the
notes for chip integration describe them.

Where the figures come from
---------------------------

Every figure in the README's targets table comes from run 012
(runs/012-final.rst): ``make signoff`` from an empty build folder in a
clean checkout, RTL of commit 128e966 and flow of commit 75e3f20, which
ended ``SIGNOFF PASS`` with 27 checks passed and the project's own scripts
passing, and from the hand-off read-back of the same layout. The release
run (``signoff run --release``) on that final layout ended ``SIGNOFF PASS``
with 29 checks passed, the lock and the record of runs/signoff.csv among
them. The main figures:

- Setup +2.5 ps at SS, hold +0.7 ps at FF, in both modes.
- Port registers of gclk within 35.6 ps of the clock's mean at every
  corner (sign-off allows 44.4 ps).
- No routing violation, open or short; DRC and LVS pass.
- Static IR drop 2.11% on VDD and 1.66% on VSS at full load, 2.63% and
  2.08% at 1.25 times (limit 3%): estimates, since they rest on the
  typical-only SRAM views.
- Idle standard-cell power 1.9% and quarter-load power 37.3% of full load,
  no macro enable at idle: estimates, as above.
- Throughput 999 batches per 1,000 cycles, latency 22 cycles; 16 of 16
  bench runs, 24 of 24 gate-level items, 99.4% of lines and 98.6% of
  branches covered, 28 of 30 and 17 of 20 mutants caught; scan shift
  through all 16 chains (16,620 flops).

Open items
----------

- Setup and hold are met by 2.5 ps and 0.7 ps. The ECO that closed them
  changes cell flavours only and keeps every wire, so its timing is the
  extracted timing that sign-off repeats; but the detailed router did not
  repeat itself across runs 011 and 012 from equal global routes, so
  another build gives another routed layout, and its ECO need not close
  the same way.
- An ECO that adds cells cannot be routed on this design yet: the
  incremental route stops with DRT-1231 at untouched flops, and a whole
  reroute from the guides in the same session did not converge.
- The gclk port registers lie up to 35.6 ps from the mean, inside sign-off's
  44.4 ps but over the specification's own 30 ps.
- The Liberty models read the SS input setup 48.3 ps better than flat
  timing, near the read-back's 50 ps tolerance; time inputs on the flat
  netlist.
- CI took 21.4 minutes in a fresh clone when last timed, against an aim of
  20.
