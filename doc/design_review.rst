Grunion-VRU design review
=========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who reported only faults they could show with a
failing case. Each fault below is fixed in the specification, and each names
the bench run (by its plusargs), RTL assertion or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After a 4-cycle ``pa_ready`` stall, entries sit in the queue's
       single-port macros. With ``pa_ready`` then high every second cycle,
       each macro port sees one write and one read per two cycles, so the
       queue never empties and throughput stays at 500 batches per 1,000
       cycles (an 8-bit mesh gets no reads at all).
     - High
     - The decoder takes no beat while entries sit in the macros. Batches in
       flight are written first, then one entry a cycle drains.
     - ``+test=stalls`` with 8- and 16-bit meshes (order, recovery, latency),
       ``+test=workload``, assertion of one macro access a cycle
   * - DR-2
     - Unique counts of 12, 12, 4, 4 complete two half rows in one cycle.
       From then on every half row needs a write and a read and writes block
       reads, so a cycle model gave 662 to 666 batches per 1,000 cycles
       against 950.
     - High
     - Reads go first, and a completed half row whose macro is being read
       waits in a two-entry holding register. A backlog drains only below
       eight unique indices a cycle.
     - ``+test=workload`` (``batches_per_kcycle`` at or above 950),
       ``+test=stalls`` with ``vd_ready`` stalls
   * - DR-3
     - A draw's last batch can take 23 slots (16 unique and 7 of padding)
       against a 16-slot reservation. With the window at its credit limit the
       next draw's vertices overwrite 7 live slots.
     - High
     - A batch that holds a draw's last index reserves 24 slots.
     - ``+test=window`` (short draws ending at every ``head`` offset modulo 8
       with the window full), assertion that ``head - tail`` never exceeds
       1,024
   * - DR-4
     - With records paired in the descriptor RAM, a draw of three batches
       leaves record 2 waiting for a partner. Its release reads a word never
       written, and ``tail`` moves by an unknown count.
     - Medium
     - A record with no partner in the next cycle is written as a half-filled
       word, the next record starts a new word, and the reader skips empty
       halves.
     - ``+test=window`` (one-batch and odd-batch draws separated by gaps
       longer than the release delay, window back to empty)
   * - DR-5
     - The gate enables clear on the first reset edge, so flops behind closed
       gates miss their synchronous reset and valid outputs are unknown after
       reset.
     - High
     - Every clock gate is forced open while its domain's reset is asserted,
       and the minimum reset length covers the synchronizers and one cycle of
       reset.
     - Four-state Icarus run (no control output unknown after reset),
       ``+test=resets`` (gclk reset in mid-traffic with gates closed)
   * - DR-6
     - After a draw drains, all gates close and the ``pa_release`` pulses of
       its last batches are never seen. Each draw leaks slots until the
       credit deadlocks.
     - High
     - Pending-release counter in the always-on group, whose non-zero count
       opens the back gate.
     - ``+test=idle`` and ``+test=window`` (releases long after the last
       draw, then a draw that needs the whole window)
   * - DR-7
     - An hclk reset alone clears the write pointer while the gclk read
       pointer stays at 3. The read side sees five entries and fetches stale
       draws again.
     - High
     - Each reset is brought into the other domain through a synchronizer,
       and that side of the queue flushes. Each side clears its own pointer
       only after the other side's flush has come back, and the minimum
       length lets the cleared pointers cross before either flush ends
       (DR-31).
     - ``+test=resets`` (each reset alone with draws queued, in every cycle
       of a command transfer, at the minimum length, alone and together, with
       an access in the first cycle after it)
   * - DR-8
     - An 8-bit burst returning a beat a cycle is decoded at a beat every two
       cycles, so beat 15 reaches ``pa_valid`` 33 cycles after its R
       handshake.
     - High
     - ``m_axi_rready`` is paced to the decoding work, and the bound counts
       from the R handshake (DR-32).
     - ``+test=latency`` (``latency_cycles`` on in-order 8-, 16- and 32-bit
       beats at one a cycle)
   * - DR-9
     - The stage budget is about 635 ps, not 700, once derate on about 290 ps
       of unshared clock path and SDFH clock-to-output at a sort lane's load
       are counted. Two compare-exchange layers model at 585 to 657 ps in LVT,
       and an all-SLVT sort would take about 33% of cells against 32%.
     - Medium
     - Budget derived again, sort in five to seven stages, a layer pair that
       misses is split rather than moved to SLVT.
     - Placed timing at SS with scan, gates, derates and uncertainty, Vt-share
       script from the first synthesis
   * - DR-10
     - Output ports were said to lose the clock's insertion delay. Not a fault
       as stated, because port budgets count from the mean clock arrival at
       the registers. What remains is each interface's spread around that
       mean.
     - Medium
     - Port registers placed by their pins on a shallow branch, within 30 ps
       of the mean.
     - Sign-off clock and port checks on the first routed run
   * - DR-11
     - Two stacked 64x256 macros need 95.6 um against an upper east half of
       80.7 um, a column with the queue needs about 170 um against 161.5 um,
       and an unmirrored pair puts one macro's pins against the other's back.
     - Medium
     - List as a mirrored pair in the north-east corner with the queue below
       it on the east edge, R-channel pins spread over both reorder-buffer
       columns.
     - CI floorplan check (macro places, orientations, pin sides), first
       placement run

The reviewers also found these sound: bursts of 512 bytes never cross 4 KB and
16 IDs of 16 beats fill the reorder buffer, the reorder buffer's banks run at
half use, the one-cycle window update takes about 470 ps, a macro read to a
register fits, the root-gate enable paths fit, idle power is 2 to 5% of full
load, the 2.4% IR scaling holds, and scan comes to about 730 flops a gclk
chain.

Second review
-------------

A later review of the plan worked six more cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A run of all-unique batches completes two half rows a cycle while both
       macros are being read, and the list's holding register of two half
       rows overflows.
     - High
     - A dispatch read goes first only while it leaves at most one half row
       for the holding register; otherwise writes take both macros and the
       read waits.
     - ``+test=unique``, assertion that the holding register never overflows
   * - DR-13
     - A long run of batches made only of restart lanes leaves a half row
       partly filled and undispatched, so its vertices wait on later,
       unrelated batches.
     - Medium
     - A batch that allocates nothing rounds ``head`` up to a multiple of 8,
       which closes the open half row.
     - ``+test=formats`` (restart runs), ``+test=errors`` (failing beats turn
       the rest of a draw into restart lanes)
   * - DR-14
     - The accept rule counts window slots only. Batches of few unique
       indices fill the descriptor RAM's 256 words, and a new record
       overwrites one not yet released.
     - High
     - The decoder also stops while 256 batches are allocated and
       unreleased.
     - ``+test=window`` (many small batches with releases withheld),
       assertion of the record count
   * - DR-15
     - A draw whose last batch allocates nothing, with ``head`` already a
       multiple of 8, sends no ``vd_last`` beat, so the shader never sees the
       draw end.
     - High
     - A closing beat. ``head`` moves by 8, and that half row goes out with
       ``vd_count`` 0 and ``vd_last`` 1.
     - ``+test=formats`` and ``+test=errors`` (draws ending in restart lanes
       at every ``head`` offset)
   * - DR-16
     - Padding and restart lanes sort among valid lanes of the same value (a
       padding lane of index 0 beside a valid 0), so a valid lane is marked
       as a repeat and gets a wrong slot.
     - High
     - Sort on the 33-bit key {takes no slot, index}, and mark repeats only
       between slot-taking lanes.
     - ``+test=formats`` (short last batches holding index 0, restart values
       with restart disabled), ``+test=unique``
   * - DR-17
     - The reset rule said a reset of one domain must not lose a queued draw,
       while the flush discards the queue.
     - Medium
     - Either reset discards queued draws, a gclk reset sets ``CANCELLED``,
       and the minimum reset length rests on the flush handshake.
     - ``+test=resets``, ``+test=registers`` (``CANCELLED`` and ``QUEUED``)

Third review
------------

We reviewed the changes of commit cebcb28 at the primitive assembly port
against the requirements and the plan, and worked these cases through them
cycle by cycle: the batch credit (the next batch at 24 slots, the list bound of
1,040 slots and the limit of 256 batches), the decoder's stop while the spill
macros hold entries, the time from a release record to its release,
``pa_ready`` high one cycle in two, one in three and in long stalls, ``grst_n``
with a registered pulse or handshake pending, the latency bound and the
full-load rate. The bench passed on the changed RTL (999 batches per 1,000
cycles, 22 cycles of latency), and ``+test=resets`` passed over ten seeds.
The list from before the change, run beside the new one in a copy of the
bench, gave the same ``vd_*`` beats and dispatch row in every cycle of 16 runs.
We found no fault in the credit, the record timing, order and progress on
``pa_*``, resets, latency, the list or the gated reorder-buffer flags.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - At full load, ``pa_ready`` low for one cycle leaves two entries in the
       register queue. The next batch spills although ``pa_ready`` frees a
       register in its cycle, so the decoder stops, the 11 batches in flight
       go to the macros first, the macros drain two entries in three cycles
       and the path then refills from the decoder. A trace shows 14 batches
       in the 42 cycles from the drop on, so each such drop costs about 28
       cycles. With ``pa_ready`` low one cycle in 100, 50 and 20, the unit
       gives 717, 440 and 533 batches per 1,000 cycles, against 888, 773 and
       601 before the change.
     - High
     - The register queue has a third entry, and both decisions are still
       taken from the entries held at the start of the cycle. An arriving
       entry takes a register while at most two are held, and a read is
       issued while at most two are held or arriving, so the macros drain one
       entry a cycle. ``pa_ready`` still drives only the shift. The three
       patterns now give 888, 773 and 601 batches per 1,000 cycles, and full
       load gives 999.
     - ``+test=stalls``, full load with ``pa_ready`` low one cycle in 50,
       which must reach 650 batches per 1,000 cycles (770 measured, 453 with
       two registers).

Fourth review
-------------

We reviewed the change to the vertex queue, the R and AR channels and the unit
gate enables, which was made for port timing. The vertex queue became a ring of
three entries with one-hot write and read pointers, the R capture register
loads whenever ``m_axi_rready`` is high, a burst is issued only while
``m_axi_arvalid`` is low, and each unit gate's enable is a flop of its own in
the clock control, loaded with its unit's request. We worked the cases below
through the new RTL cycle by cycle and ran the bench on it. We also ran a copy
of the bench that writes the ``gclk`` ports and the five gate enables in every
cycle, once on the RTL from before the change and once on the new RTL with only
the old AR issue rule put back. The two traces were equal in every cycle of all
twelve runs and of the new patterns at two seeds.

No case failed, so this review adds no row to the fault table. The cases are
now covered by exact ready patterns at the end of ``+test=stalls`` and by a
check in every run that ``arvalid`` is low in the cycle after each AR
handshake. Both were seen to fail on broken copies of the RTL, which the
testbench notes list under Results.

The cases worked through and found sound:

- Vertex queue. The write pointer stays the read pointer plus the count
  modulo 3, because it moves by the pushes and the read pointer by the pop.
  An issue needs the entries held plus a read in flight to be at most two, so
  a full queue never has a read in flight and takes no push. A push therefore
  goes only to a free entry or to the one being popped in that cycle, and a
  held ``vd_*`` beat is never overwritten. With one push a cycle, ``vd_ready``
  low for one cycle leaves two entries held. Two cycles fill the queue, so the
  next half row goes to its macro and is read back in order, and longer stalls
  build a backlog in the list. Two pushes in a cycle (the last read and a
  direct half row) land at the write pointer and the entry after it, the read
  first. ``vd_ready`` high every second cycle fills the queue and drains the
  list at one half row in two cycles.
- ``pa_ready`` stalls of 1, 2, 3 and many cycles. The logic is unchanged, and
  ``out_work`` covers every queue or list entry held and every row arriving,
  so the out gate is open in each cycle in which a pop or push needs an edge.
- AR. With ``arready`` low for several cycles, ``arvalid`` and the request
  stay as they are, and the next burst is issued in the cycle after the
  handshake, so bursts are at least two cycles apart. The same holds with
  ``arready`` high in the cycle ``arvalid`` rises. A 16-beat burst returns
  over 16 cycles, so the full-load rate does not change.
- R. Captured data is read only while ``capture_valid`` is high, in the cycle
  after each handshake, and the reorder buffer writes the beat or its write
  buffer holds it in that cycle. With ``rvalid`` high every second cycle, or
  ``rready`` falling with a beat shown, the register loads other data in
  between, but nothing reads it. A beat in the first cycle of ``rready`` is
  captured as before.
- Resets. The gate enables reset to 1, and from the first edge with
  ``grst_n`` high they hold the registered request. The queue pointers,
  occupancy and last flags reset. ``vd_ready``, ``pa_ready`` and ``arready``
  low through a ``grst_n`` pulse and for 1, 2 or 40 cycles after it, with a
  doorbell from the first ``hclk`` cycle after it, give the model's beats.
- Unit gates. The sort, back and out gates see the same enable in every cycle
  as before, because the old enable was the registered request ORed with a
  flag that is low from the first edge after reset. The fetch and front
  enables have the same next state as ``fetch_clock_on`` and
  ``front_clock_on``. No gate opens later or closes earlier than before.
- Rate and latency. The bench gives 999 batches per 1,000 cycles at full load
  and at most 22 cycles of latency in every run that measures it, as the
  RTL before the change did.

The R capture register is now clocked in every cycle with ``rready`` high,
about four times as often as before at quarter load. Its 261 flops are about
2% of the ``gclk`` flops, against 3.9 points of margin at quarter load in run
006. This was not measured on a netlist.

Release 1.0 review
------------------

The review of release 1.0 found the fault below in the RTL. Release 1.1 keeps
the RTL of release 1.0, so we show with a proof that the fault cannot occur,
and its fix waits for the next RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Synthesis warns that 256 bits of the reorder buffer's output queue
       read mux have no driver (``rob.queue_data`` in run 012). The 2-bit
       read index ``queue_read`` addresses the three entries of
       ``queue_data``, so an index of 3 would read an undriven arm.
     - Low
     - Open. A proof shows that neither ``queue_read`` nor ``queue_write``
       reaches 3 once the front clock has sampled a reset, so the undriven
       arm is never read. Making the read total, with a default arm or an
       index that counts only the three entries, is left to an RTL change of
       its own, since release 1.2 changes the RTL at the resets and the
       ready pacing only.
     - ``tests/formal/run``: abc pdr proves both assertions, and the copy of
       the checker that bounds the indices at 2 must fail

The proof binds a checker into ``vru_rob`` and clocks the buffer through the
clock control's unit gates, with a latch model of the gate cell. Every input is
free, the reset and the gate requests included, so the proof also covers resets
shorter than the specification's minimum and a gate that opens or closes in any
cycle. The checker starts once the front clock has sampled a reset, because the
queue registers take a synchronous reset and power up at any value. The macro
models lie outside the cone of the indices. The buffer's own RTL assertions are
left out, since some of them hold only with the fetch unit and the clock
requests around the buffer. abc pdr proves both assertions in about 3 seconds
on one thread, and the copy with the bound at 2 gets a counterexample for each.

Clock tree plan review (release 1.1)
------------------------------------

We worked the clock tree plan of release 1.1 through the tree stage of commit
d9afb82, run on run 012's placement. All figures come from that stage's
database before repair, timed by the flow at SS and FF on the placement's
wire estimate with the functional constraints, unless a row names another
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The R capture registers are meant to sit before the mean, since an
       input's minimum delay counts from it, but ``fetch.capture_data[81]``,
       five other data bits and ``fetch.capture_id[2]`` lie 54.3 to 54.6 ps
       after it at SS and up to 43.9 ps at FF. Their leaf driver was made a BUFx24 and
       stayed slow, so the seven pins still got a buffer of their own
       (``clock_sharp10462``, 50.7 ps at FF), which the removal of late
       buffers passes over. The subtree moves also allow a unit's latest
       port leaf 15 ps after the mean, capture leaves included, and the
       fetch subtree was moved 15.1 ps late under that limit. The hold of
       ``m_axi_rdata[81]`` at FF reads -80.7 ps, the worst hold of the stage,
       so the R inputs take hold buffers again.
     - High
     - Capture leaves keep a target before the mean in the subtree moves
       and get no port offset. A sharpening buffer on a port leaf counts as
       delay that the balance takes back or replaces by a higher net. The
       tree stage fails while a capture leaf lies after the mean.
     - Tree report with capture and launch port registers apart at SS and
       FF, hold before repair on ``m_axi_r*``
   * - DR-21
     - At SS, 30 port registers lie outside 30 ps of the mean: 22 of the out
       unit's down to -31.5 ps, the seven of DR-20, and
       ``reuse.last_accepted`` at +35.4 ps. At FF the seven lie at +43.9 ps.
       The specification keeps 30 ps at every corner and leaves the rest to
       sign-off's 44.4 ps band, but the band on the estimate is no margin.
       The flow's measure of run 012's final layout widened from -31.8 and
       +33.7 ps on the estimate to -45.9 and +42.1 ps with sign-off's SS
       extraction (sign-off's own check read 35.6 ps).
     - High
     - The tree stage ends with every port register inside 30 ps at both
       corners and fails otherwise. The ``pa_*`` and ``vd_*`` registers hang
       together on one branch of the out tree, moved as one group.
     - Tree report's port register lines, sign-off's port register check on
       the routed run
   * - DR-22
     - The tree holds 147 trim cells (81 BUFx16f, 28 BUFx8, 24 BUFx4, 7
       HB4xp67, 4 HB2xp67 and 3 HB1xp67), 140 of them on port leaves,
       against a target of at most 60. Trimming a leaf to within 15 ps
       instead of 30 ps took the port trims from 100 to 140.
     - Medium
     - The port branch of DR-21 replaces the trims per leaf. The target
       stays, and the tree stage reports the count against it.
     - Clock report of the tree stage
   * - DR-23
     - The reorder-buffer banks lead the fetch registers by 37.3 to 43.6 ps
       at SS and by 20.8 to 24.0 ps at FF, not by 70 and 45 ps. Their inputs
       then miss hold at FF by up to 34.4 ps (``rob.banks[0]`` ``ce_in`` from
       ``rob.banks[0].sram.read``), and the descriptor RAM's write data by
       16.7 ps with 47.5 ps of lead. The climb takes a macro's arrival as its
       new net's driver plus 25 ps, without the tap's wire or the repeaters
       that long clock wires get later, and no step measures the lead after
       the balance.
     - Medium
     - Each macro's lead is set after the balance from the hold that its
       inputs need at FF, with a trim or a higher net, and the tree report
       gives it against that need.
     - Tree report's macro lines, hold before repair on macro pins
   * - DR-24
     - The list macros lead the out registers by 56.7 and 60.8 ps at SS, and
       their write data does not start one level of logic from the macro.
       ``reuse.list.queue_valid[1]`` reaches ``g_list[1]`` ``wd_in[101]``
       through the holding-register select, eleven cells with placement
       buffers of fanout 35 to 43, at -108.9 ps, and ``g_list[0]`` at -94.2
       ps. ``reuse.list.half`` in the back unit reaches both at -18.1 and
       -15.5 ps. Their hold at FF has 8.5 ps to spare, so the lead buys
       little there. In the stage of commit a190bbb these inputs stayed among
       the worst endpoints after repair (-7.1 ps).
     - Medium
     - A macro's lead is bounded by the setup slack of its inputs, as a leaf
       gate's climb is by its enable. The specification lists the list's
       write data among the paths that pay.
     - Setup before and after repair at the list macro pins
   * - DR-25
     - Four leaf gates hung above their leaf keep less than 40 ps of enable
       setup slack: ``_163169_`` (256 registers, fetch, three nets up) -95.0
       ps from ``fetch.capture_id[0]``, ``_162969_`` (263 registers, out,
       four nets up) -62.9 ps from ``reuse.list.queue_valid[1]``,
       ``_163157_`` (257 registers, front, three nets up) +13.9 ps and
       ``_163188_`` (265 registers, fetch, three nets up) +23.8 ps. The
       step-back loop stops after four rounds while it still moves a gate
       (round 4 steps one back), and the check is not made again after the
       subtree moves, sharpening buffers and trims that follow it.
     - Medium
     - The loop runs until no gate moves, and the check runs again at the
       end of the balance, stepping gates back there.
     - Tree stage log, enable slack of every climbed gate in the tree report
   * - DR-26
     - Ordering by leaf net holds inside a run: none of the 15,129 shifts
       within one leaf net misses hold at FF (worst +13.3 ps). The 286 shifts
       between runs under different gates keep their placement order, and 26
       of them miss, worst the shift from ``reuse.sort.g_stage[4].valid_out``
       (sort) to ``reuse.list.short_last[77]`` (out) at -58.6 ps. Its launch
       clock arrives at 191.3 ps early and its capture clock at 293.1 ps
       late, with 9.9 ps of shared clock credited. Inside runs, 9 of the 653
       shifts between leaf nets of one gate miss as well (worst -41.2 ps).
       The specification counts only the crossings inside a run.
     - Low
     - The specification counts both kinds. Hold repair covers them at its
       10 ps margin.
     - Hold before and after repair at the scan inputs, in both modes at
       sign-off
   * - DR-27
     - 23 register clock pins have more than 60 ps of slew at SS, all of
       them reorder-buffer write registers on ``clock_sharp_net10449``
       behind a BUFx24 of their own (``clock_sharp10469``), from 63.2 ps to
       79.7 ps at ``rob.bank_write_data[189]``.
     - Medium
     - A slow leaf net is split among sharpeners by place, and the slew is
       checked again after the trims.
     - Tree report's worst clock pin slew
   * - DR-28
     - The placement estimate is said to read 12% above sign-off's insertion
       (588.4 against 516.9 ps, which is 13.8% above). On run 012's final
       layout the flow's timing reads 588.3 ps on the estimate and 557.9 ps
       with sign-off's SS extraction, so the wire estimate accounts for 5.4%.
       The other 41.0 ps lie between the flow's timing and sign-off's and
       were not traced. Extraction also moved the units by different amounts
       (sort by -40.9 ps, fetch by -12.9 ps), which the unit balance on the
       estimate does not allow for.
     - Low
     - The specification gives the two ratios apart, and the 450 ps target
       is checked on release 1.1's own sign-off run. The unit balance keeps
       room for the extraction's spread between units.
     - Sign-off's clock arrival on release 1.1's final layout

The cases that passed, with their figures from the same stage:

- Setup at SS between the earliest unit (out, mean 442.4 ps) and the latest
  (sort, 480.6 ps). The two units are joined only by scan shifts, whose setup
  has 778.9 and 610.6 ps to spare. For registers at the two means, both clocks
  run through ``clkbuf_1_1_0_gclk`` (about 130 ps, of which 16.8 ps of derate
  is credited back), and 350.6 ps of the launch clock and 312.4 ps of the
  capture clock are unshared. Launching in sort and capturing in out costs
  38.2 ps of skew, 33.2 ps of 5% derate and about 21.0 ps of pin capacitance
  spread (release 1.0's 3.2% of the unshared path). With the uncertainty and
  100.9 ps for the flops, 668.6 ps are left for logic, 34.6 ps more than the
  specification's 634.0 ps. The other way round the skew gives 38.2 ps back,
  and 745.0 ps are left.
- Hold at FF between the same units. The shift from
  ``reuse.list.short_count[301]`` (out) to ``reuse.sort.g_stage[3].valid_out``
  has 57.9 ps to spare, and the one the other way is DR-26. Shift mode forces
  every gate open, so its hold sees this tree with the same 8 ps uncertainty.
  In the flow's timing with the shift constraints no gclk arrival reached a
  register below a unit gate, so these figures come from the functional
  constraints, which time the scan inputs as well.
- Port registers of the latest unit. The nine in sort lie from -2.0 to +15.6
  ps at SS and from -3.3 to +14.3 ps at FF, inside both 30 ps and 44.4 ps.
- The always-on group. Its 66 registers sit behind three HB4xp67 and a BUFx4
  (about 195 ps at SS), 14.3 ps before the clock's mean at SS and 15.0 ps at
  FF, with no BUFx12f in the chain.
- Each unit's mean lies within 30 ps of the clock's mean (out at -24.1 ps,
  sort at +14.1 ps at SS), and the mean insertion is 466.5 ps at SS on the
  estimate, inside the 510 ps target of the tree stage.

Status after run 014, the release build of the plan: DR-20 is fixed, since
slow leaf nets now hand half their pins to a clone of their driver and add
no stage, and run 014's port registers lay within 39.7 ps of the mean in
sign-off. DR-27 is not: the tree stage read 65.3 ps at worst on its
estimate, and sign-off read 100.2 ps at TT on 28 routed clock pins. DR-21 to
DR-26 and DR-28 stay open as written. Run 014 also showed a fault that the
review did not: the always-on step took the 26 registers of two leaf gates
on the trunk off their gates, which the RTL proof caught. It is fixed in the
flow and held by ``scripts/clock_gates`` after the tree.

Status after run 017, release 1.1's build: DR-27 is fixed. Sign-off read
the 28 slow pins of run 014 on three nets, each with pins far from their
driver, which the placement estimate cannot see since it gives every pin
the driver's slew; leaf nets are now also judged by the distance from the
driver (28 um), cut where their pins cluster, and checked again after the
trims. Run 017's worst register clock pin read 56.2 ps at TT. DR-22 is in
part: the port trims go ahead of the leaf buffer, one cell for each early
leaf, which took the tree's delay cells to 93 against the target of 60.
DR-21 stays open, since its fix was not made and the tree stage still
ends without checking 30 ps, though sign-off put run 017's port registers
of gclk within 28.2 ps of the mean at SS and 23.2 ps at FF. DR-23 to DR-26
and DR-28 stay open as written; for DR-28, sign-off's mean insertion was 414.3 ps
against the tree stage's estimate of 471.7 ps.

Reset and latency review (release 1.2)
--------------------------------------

We worked the resets and the R channel of release 1.1's RTL through cycle by
cycle, with the interface's reset rules and the requirements' latency bound.
Each fault below failed a bench run or the reset crossing check on that RTL
(commit 128e966) and passes on release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - ``hrst_n`` released just after an ``hclk`` edge, as AHB-Lite does,
       and a write of IRQ_ENABLE at the first or second edge after it. The
       write is answered OKAY and dropped, because the ``hclk`` logic leaves
       reset two edges after the pin. A doorbell there never runs.
     - High
     - ``hrst_n`` is timed as an AHB input and releases the ``hclk`` logic at
       the first edge after it rises. Its assertion still waits for the
       synchronizer.
     - ``+test=resets`` (writes at the first, second and third edge after
       ``hrst_n`` rises, and a doorbell at the first)
   * - DR-30
     - A draw whose last batch is taken on ``pa_*`` up to about 9 ns before
       ``grst_n`` falls is never counted: the ``gclk`` reset clears the
       completion pipeline and the Gray counters, and the ``hclk`` side drops
       counts while it sees the ``gclk`` reset. Software reads CANCELLED and
       may issue the draw again.
     - High
     - The completion counters stay out of the ``gclk`` reset. The completion
       path takes the reset two edges after the rest of the ``gclk`` logic,
       and the ``hclk`` side counts while only the ``gclk`` domain is in
       reset.
     - ``+test=resets`` (``grst_n`` falling 0.1 to 11 ns after the last
       batch's handshake, each index type and an error response)
   * - DR-31
     - The reset bridges were cleared at once by the other domain's reset
       pin and fed that domain's logic directly. An ``hrst_n`` falling just
       before the ``gclk`` edge that takes a draw can leave the draw table
       and the parameter queue apart, and a ``grst_n`` just before an
       ``hclk`` edge can split ``hreadyout`` from ``hresp``.
     - High
     - Every reset reaches each domain through a two-flop synchronizer of its
       assertion and release, and a side of the command queue clears its
       pointer only after the other side's flush has come back. The minimum
       length was worked out again and stays at 20 ns.
     - ``scripts/reset_crossings`` (``make reset-crossings`` in CI), and the
       reset runs at 20 ns, alone and together
   * - DR-32
     - 8-bit beats returned at one a cycle wait up to 31 cycles from the R
       handshake to ``pa_valid`` at ``BATCH`` 16 (48 at ``BATCH`` 8), since
       ``m_axi_rready`` fell only once four in-order beats waited, which is
       eight or sixteen cycles of decoding.
     - High
     - ``m_axi_rready`` is paced to the decoding work: where a beat takes the
       decoder two or four cycles, ready falls once four or three beats lie
       between the R handshake and the decoder.
     - ``+test=latency``, and ``make bench-batch8`` for ``BATCH`` 8

The first repairs left two cases of the same causes, which failed bench runs
on the RTL of commit 24b2061 and pass on release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - A draw completes while the ``hclk`` logic is in reset, and ``grst_n``
       falls before ``hrst_n`` rises. The fetch unit held the completion back
       in the draw table until the ``gclk`` side saw the ``hclk`` release, and
       the ``gclk`` reset cleared it there, so DONE_COUNT stayed 0 even where
       the release reached the ``gclk`` side first.
     - Medium
     - Completions are no longer held back. One that comes while the ``hclk``
       logic is in reset goes into a held count, which steps the completion
       counters once that reset ends. It is still lost where the completion
       path enters reset before the ``gclk`` side sees the release (DR-35).
     - ``+test=greset_completion`` (``grst_n`` after the handshake, inside an
       ``hrst_n`` pulse, on both sides of that boundary), at ``BATCH`` 16 and 8
   * - DR-34
     - Four queued draws, three of 32-bit indices and then one of 8-bit, with
       L2 returning a beat a cycle. The 8-bit beats arrived while
       ``m_axi_rready`` was paced for the 32-bit draw in the decoder, and
       batches reached ``pa_valid`` up to 30 cycles after the R handshake (38
       at ``BATCH`` 8).
     - High
     - The pacing takes the slowest index type among the decoder's draw and
       every draw that the fetch unit has taken.
     - ``+test=latency`` (the four queued draws), and ``make bench-batch8``

The held count of DR-33 brought a fault of its own, which failed on the RTL of
commit c136a8a:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - Resets of both domains from a random start state, with no draw run:
       both low from power-on, or both falling from high within a few
       nanoseconds. The held count, which neither reset cleared, kept its
       power-up value or took completions popped from the draw table's
       power-up state before the completion path's reset, and DONE_COUNT read
       1 to 4 with ``DONE`` set.
     - High
     - The held count also clears while the completion path is in reset and
       the ``gclk`` side sees the ``hclk`` reset. A held completion is then
       given up when a ``gclk`` reset follows before the release reaches the
       ``gclk`` side, since the power-up state in that window looks exactly
       like one. No state survives resets of both domains.
     - Power-up cases ``+powerup=1`` to ``3`` in the bench, ``make
       bench-powerup`` (64 start states a case at ``BATCH`` 16 and 8), and
       ``scripts/xcheck`` (DONE_COUNT and the held counts zero after the
       resets)

