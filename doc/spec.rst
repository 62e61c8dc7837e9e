Grunion-VRU specification
=========================

Grunion-VRU is the index fetch and vertex reuse unit of one geometry front end.
It reads a draw's index buffer over a 256-bit AXI4 read port, forms batches of
``BATCH`` indices, sorts each batch by value and gives every distinct value one
slot in a 1,024-slot window. Unique values leave on the vertex dispatch stream
(``vd_*``), eight to a beat, and every index leaves as a slot reference in
primitive order on the primitive assembly stream (``pa_*``). The unit is one
flat level, ``grunion_vru``, in ASAP7 with about 95,000 standard cells at
``BATCH`` 16 and ten fakeram macros. The data path runs on ``gclk`` at
1.125 GHz (888.9 ps). The AHB-Lite registers run on ``hclk`` at 400 MHz,
asynchronous to it.

What is seen at the ports and registers is given in the Grunion-VRU interface,
which this note follows wherever they meet. Here we describe how the unit is
built, and derive its sizes and budgets. The batch size ``BATCH`` is 16 or 8,
and the unit is built at 16.

Pipeline
--------

A 256-bit beat carries 32, 16 or 8 indices. The unit takes one batch per cycle,
so a 16-bit mesh runs at one beat per cycle, an 8-bit mesh at one beat every
two cycles and a 32-bit mesh at two beats per batch. Once the decoder has taken
a beat, nothing before the slot-reference queue stalls, because the accept
rule below has already reserved every resource the batch will need.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cycles
     - Work
   * - Registers
     - ``vru_regs``
     - hclk
     - AHB-Lite slave, draw registers, status and interrupt
   * - Command queue
     - ``vru_cmd_cdc``
     - 
     - Four draws from hclk to gclk, completion counts back
   * - Fetch
     - ``vru_fetch``
     - 1
     - Splits a draw into 16-beat bursts aligned to 512 bytes on 16 IDs,
       drives AR, captures R and its responses
   * - Reorder buffer
     - ``vru_rob``
     - 4
     - 256 beats in four banks, written in any order and drained in address
       order
   * - Decoder
     - ``vru_decode``
     - 2
     - Byte alignment, 8-, 16- and 32-bit unpacking, restart detection,
       batches of ``BATCH`` lanes
   * - Sort
     - ``vru_sort``
     - 5 to 7
     - Bitonic network of 10 compare-exchange layers, two a stage where they
       fit
   * - Slot stage
     - ``vru_slot``
     - 3
     - Repeat marks, prefix sum, the one-cycle window update, release records
   * - Packing crossbar
     - ``vru_pack``
     - 2
     - Compacts the unique lanes and rotates them into the 512-bit staging row
   * - Return crossbar
     - ``vru_return``
     - 2
     - Slot references back to primitive order, beside the packing crossbar
   * - Slot-reference queue
     - ``vru_srq``
     - 1
     - 128 entries of 192 bits, drives ``pa_*``
   * - Unique-vertex list
     - ``vru_uvl``
     - 
     - 1,024 slots in 64 rows of 16, dispatch of eight indices a cycle
   * - Clock control
     - ``vru_clocks``
     - 
     - Unit clock gates and their enables
   * - Resets
     - ``vru_resets``
     - 
     - Reset synchronizers and the reset bridge

SRAMs, clock gates and synchronizers sit behind the wrappers
``vru_sram_64x256``, ``vru_sram_128x64``, ``vru_sram_256x32``,
``vru_clock_gate`` and ``vru_sync``.

Each decoder lane holds the 32-bit index, its 4-bit position in the batch and a
flag that the lane takes no slot (a restart lane, or a padding lane of a short
last batch). The sort orders lanes on the 33-bit key {takes no slot, index}, so
that every lane that takes no slot sorts above every lane that does, and the
position is carried with the lane. A lane is marked as a repeat only when it and its lower
neighbour both take a slot and carry the same index. The prefix sum over the
first occurrences gives each value its offset from ``head``.

Latency
~~~~~~~

We count latency from a beat's R handshake to the write of its batch into the
slot-reference queue, where the bound of 24 cycles applies. For a beat that
returns in order and finds nothing waiting, with ``pa_ready`` high, credit free
and the queue empty, the path is fixed:

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - R handshake to decoder accept (fetch 1, reorder buffer 4)
     - 5
   * - Decoder accept to queue write (2 + five sort stages + 3 + 2 + 1)
     - 13
   * - R handshake to queue write
     - 18
   * - Queue write to ``pa_valid``
     - 1

The path from the decoder on never stalls, and an RTL assertion holds it to
its length. What can add to the count is waiting ahead of the decoder. The
decoder takes a beat in one cycle where the beat fills one batch or less, but
an 8-bit beat takes two cycles at ``BATCH`` 16, and at ``BATCH`` 8 an 8-bit
beat takes four and a 16-bit beat two. L2 returns a burst at a beat a cycle,
so such beats would queue up. ``m_axi_rready`` is therefore paced to the
decoding work:

- Where a beat takes one cycle, ready falls while four beats next in draw
  order wait in the reorder buffer, as the decoder takes them as fast as they
  come.
- Where a beat takes two cycles, ready falls once four beats lie between the R
  handshake and the decoder, and three where it takes four. The count holds
  the beat in the capture register, the write buffer, the in-order beats
  waiting, the beats read but not yet taken by the decoder, and one more
  while ready is high. That is just enough to keep the decoder busy, so the
  throughput of each index type is kept.
- The pacing follows the slowest index type among the draw in the decoder
  and every draw that the fetch unit has taken ahead of it. The fetch unit
  requests a later draw's bursts long before the decoder reaches them, so
  pacing by the decoder's draw and the next alone let the 8-bit beats of a
  fourth queued draw arrive at the 32-bit pace and wait up to 29 cycles.

The bench's latency run returns each burst in order at a beat a cycle, with
draws of 256 to 2,048 bytes of each index type and four queued draws whose
last is 8-bit behind three 32-bit ones, and prints the worst case as
``FIGURE latency_cycles``. On the RTL of commit f9f3ff6 the worst case is
22 cycles at ``BATCH`` 16 (the bench of run 020's sign-off) and 24 at
``BATCH`` 8 (``make bench-batch8``). The bound holds for beats that L2
returns in draw order. A beat returned ahead of an older one waits for it in the reorder
buffer, and that wait depends only on L2.

Throughput
~~~~~~~~~~

The goal is at least 950 batches written per 1,000 gclk cycles at full load (a
16-bit mesh at one beat per cycle with about half its indices unique, both
consumers always ready and prompt releases). The bench's ``workload`` run
prints ``FIGURE batches_per_kcycle`` over its steady-state window. The known
limits are the list's macro ports at about half unique, which leave a backlog
that drains only while fewer than eight indices a cycle are unique, and the
descriptor RAM's port, which is busy in every cycle at full load.

Memories
--------

Every fakeram macro has one port, with one read or one write a cycle and no
write mask. Read data arrives 218 ps after the clock edge in the typical-only
view, which we derate by 10% (an estimate).

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Size
     - Port schedule
   * - Reorder buffer
     - 4 x ``fakeram7_64x256``
     - 256 beats of 256 bits
     - Bank is the beat number modulo 4. A write and a read in one cycle go to
       different banks. A returned beat whose bank is being read waits a cycle
       in a two-entry write buffer, and ``m_axi_rready`` falls while that
       buffer is full.
   * - Unique-vertex list
     - 2 x ``fakeram7_64x256``
     - 64 rows of 16 slots of 32 bits
     - Macro A holds slots 0 to 7 of each row and macro B slots 8 to 15. A half
       row is written as it fills and read as one ``vd_*`` beat. A read goes
       first only while it leaves at most one half row for the holding
       register.
   * - Slot-reference queue
     - 3 x ``fakeram7_128x64``
     - 128 entries of 192 bits
     - A three-entry register queue drives ``pa_*``. An entry that finds all
       three registers full spills into the macros, and then the decoder takes
       no beat until they are empty. The macros drain one entry a cycle.
   * - Descriptor RAM
     - 1 x ``fakeram7_256x32``
     - 256 words of two 16-bit records
     - A write every second batch and a read every second release. A record
       write has the port before a read.

Reorder buffer
~~~~~~~~~~~~~~

The buffer is a ring of 256 beats. Each burst is given the next run of
entries, as many as its beats, in the order the bursts are issued, so the
entries follow the draw's addresses. At most 16 bursts of up to 16 beats are
in flight, so no two of them ever share an entry. An ID is issued again only
after every beat of its previous burst has been drained. The error response of a beat is
stored with it. The draw's failed state is set by the in-order drain when it
meets a failing beat, so that every later index of the draw becomes a restart
lane and no earlier one does, whatever order the bursts returned in. It clears
after the draw's last beat and at reset.

Unique-vertex list
~~~~~~~~~~~~~~~~~~

The packing crossbar writes the batch's unique values into the 512-bit staging
row at ``head`` modulo 16. Each half row that fills is written to its macro.
When the list holds nothing older, the half row goes from the staging row
straight to the dispatch queue and the macro is skipped.

A half row whose macro is being read waits in a holding register of two half
rows. At full load a batch can complete two half rows in one cycle while both
macros are busy with reads, and an all-unique run would then overflow that
register. So a dispatch read goes first only while it leaves at most one half
row for the holding register, and otherwise the writes take both macros and
``vd_valid`` may fall. A state search, which is not kept in the repository, over
every sequence of batch sizes and last
flags showed that the register then never needs more than its two entries,
where a rule that let the read leave two half rows over could need three. The
rule that made reads wait whenever the register held anything gave 879 batches
per 1,000 cycles, against 999 with this one. An RTL assertion holds that the
register never overflows.

Half rows leave through a dispatch queue of three entries of 267 bits (values,
count, row) that drives ``vd_*``. A list read or a direct half row is issued
only while the entries held, plus a read still on its way from the macro, number
at most two, so the issue never looks at ``vd_ready``. The entries form a ring:

- A half row is written at a one-hot write pointer, the second of two at the
  entry after it, and stays in place until it is taken.
- A one-hot read pointer selects the entry on ``vd_*`` through a three-way
  multiplexer, and ``vd_last`` comes from a flag per entry with a reset.
- ``vd_ready`` moves only the read pointer and the three occupancy flags.

A shifting queue would let ``vd_ready``, which arrives 320 ps into the cycle,
decide the loads of every entry, and synthesis puts leaf gates on those loads.
The ring has the same occupancy rules, so the port timing does not change. It
adds six pointer flops and drops the separate output flag of ``vd_last``, five
flops in all. An RTL assertion holds the two pointers in step with the
occupancy.

Slot-reference queue
~~~~~~~~~~~~~~~~~~~~

The register queue takes the batches while ``pa_*`` keeps up. When an entry
spills into the macros, the decoder stops taking beats until the macros are
empty. The batches already in flight are written first, then the macros drain
into the register queue. Without that rule a steady ``pa_ready`` pattern of
one cycle in two would share each macro port between a write and a read
forever, and the queue would never empty. An RTL assertion holds one macro
access a cycle.

The spill write and the drain read are decided from the entries held at the
start of the cycle, and a pop in that cycle is not counted, so that
``pa_ready`` drives only the shift of the register queue and keeps within its
port budget. The third register stands in for the pop that is not counted:

- An arriving entry takes a register while at most two are held.
- A read is issued while at most two entries are held or on their way from
  the macros, so the macros drain one entry a cycle while ``pa_ready`` stays
  high.

At full load with ``pa_ready`` high the queue holds one entry. Each cycle of
``pa_ready`` low adds an entry that the steady flow never takes away, so two
such cycles are absorbed and the third spills. The decoder then stops until
the macros are empty, and the queue runs empty while the pipeline refills.
With two registers and the same rules, every drop spilled the next batch and
the macros drained two entries in three cycles (DR-18). The table gives the
rates at full load with ``pa_ready`` low one cycle in 100, 50 and 20.

.. list-table::
   :header-rows: 1

   * - ``pa_ready`` low
     - Two registers
     - Three registers
   * - Never
     - 999
     - 999
   * - One cycle in 100
     - 717
     - 888
   * - One cycle in 50
     - 440
     - 773
   * - One cycle in 20
     - 533
     - 601

The rates are batches per 1,000 cycles at ``BATCH`` 16. An RTL assertion holds
that the register queue never overflows.

Descriptor RAM
~~~~~~~~~~~~~~

The slot stage writes one release record for every batch. A record is 16 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [4:0]
     - Unique count, 0 to 16
   * - [8:5]
     - Padding slots, 0 to 8 (8 only for a closing beat)
   * - [9]
     - Last batch of its draw
   * - [10]
     - Half holds a record
   * - [15:11]
     - Zero

Two records share a word. The first waits in a holding register for its partner.
If the next cycle brings one, the word is written whole, and if not, the
half-filled word is written then and the next record starts a new word. The
reader skips an empty half by its bit [10]. A release comes at least six cycles
after its record is formed, because the batch still has both crossbars and the
queue ahead of it, the pulse follows its handshake and the pulse is registered
before it is counted. The holding register keeps a record for one cycle only, so
no release ever finds its record there. The RTL holds that by an assertion and
needs no bypass from the holding register.

At full load the port carries a write every second batch and a read every
second release, which is every cycle. A reader that read only on demand would
lose a cycle at each word and fall to about two releases in three cycles, and
the record limit would then set the throughput. So the reader reads the next
written word ahead into a second word register, in a cycle without a write.

Because a word can hold a single record, 256 words hold at least 256 records.
That is where the limit of 256 batches allocated and unreleased comes from.
The limit must count the batches in flight between the decoder and the slot
stage, and it must count a record until the release path has read it back,
not only until its ``pa_release`` pulse. The window model found that either
shortcut can overwrite a live record.

Window, credit and release
--------------------------

``head`` is the next slot to allocate and ``tail`` the oldest slot in use, each
11 bits with a wrap bit, and a slot number is the pointer modulo 1,024. The
port-visible rules are in the Grunion-VRU interface, sections Slots and the
unique-vertex stream, and Releases and credit. Here we give the mechanism.

In the slot stage a batch's distinct slot-taking values get consecutive slots
from ``head`` in ascending order of value, and ``head`` then moves past them in
one cycle (the design review put that update at about 470 ps). Two kinds of batch then
round ``head`` up to a multiple of 8: a draw's last batch, so that no dispatch
beat mixes draws, and a batch with no slot-taking value, so that a long run of
restart lanes never leaves a half row waiting for later vertices. A last batch
that allocates nothing, with ``head`` already a multiple of 8, moves ``head`` by
a further 8, and that empty half row becomes the draw's closing beat
(``vd_count`` 0, ``vd_last`` 1). The slots that rounding skips are the batch's
padding, and they are freed with it.

A batch takes at most 16 slots, or 23 when it holds a draw's last index (16
unique values and 7 of padding). The decoder takes a beat only when all of
these hold for every batch the beat completes:

- ``head - tail``, plus the reservations of every batch in flight, plus this
  batch's reservation (16 slots, or 24 for a batch that holds a draw's last
  index), is at most 1,024.
- The same sum counted from the first slot of the oldest half row not yet
  dispatched is at most 1,024, so that the list never overwrites a vertex that
  the shader has not received.
- The batches allocated and not read back by the release path, plus those in
  flight, number fewer than 256.
- The slot-reference queue has an entry for every batch in flight and this one.

The second condition comes from the window model. Primitive assembly may
release a batch before its vertices have left on ``vd_*``, and with ``vd_ready``
held low ``tail`` then runs ahead of the list's oldest half row. An assertion
holds ``head - tail`` to at most 1,024, and another holds the list's occupancy
to the same.

Primitive assembly pulses ``pa_release`` once for each accepted batch, in batch
order. The pulse goes into a pending-release counter in the always-on group,
and a pulse with no accepted, unreleased batch is not counted. A non-zero count
opens the back unit's gate, so no pulse is lost while that unit is gated, and
pulses that come long after the draw has ended are still counted. The release
path takes one pending release a cycle. It reads the batch's record and moves
``tail`` by the unique count plus the padding.

The pulse and the ``pa_*`` handshake are each registered at the port and
counted a cycle later, because the port budget leaves no room for the
counters' adders. Both are late by the same cycle, so a pulse is still judged
against the batches accepted before it, and ``tail`` moves a cycle later than
it would with the pulse counted directly. The completion of a draw is
registered at the port in the same way before it goes to the fetch unit.

Protocol models
---------------

Before the fetch and reorder RTL was written, we checked the fetch protocol and
the window pipeline with two Murphi models at the smallest size at which
requests collide. The notes on the protocol models give their sizes, checks and
run times. Both pass with the rules of this note. These are the decisions that
they settled:

- The error bit travels with its beat, and the failed state is set at the
  in-order drain.
- ``m_axi_rready`` pacing counts only beats in the reorder buffer that are next
  in draw order, since counting out-of-order beats there deadlocks when a later
  burst returns first. Beats in the capture register and the write buffer
  count whatever their order, because they land within two cycles.
- An ID is freed only when its last beat has been drained.
- The AXI interconnect must be reset with ``grst_n``, since a beat from before
  the reset would land on an ID that the unit has freed.
- The credit counts from the oldest undispatched half row too.
- The record limit counts batches in flight and records not yet read back.
- A record write has the descriptor RAM's port before a read.

Each counterexample becomes a case of the bench's ``window`` run:

- ``vd_ready`` held low while ``pa_*`` accepts and releases every batch
  promptly, over more than 1,024 distinct slots.
- Batches of restart lanes two cycles apart (32-bit indices), with releases
  withheld until the record limit stops the decoder.
- Releases pulsed every cycle against 256 unpaired records, so that the
  release path falls behind its pulses.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - gclk
     - hclk
   * - ``func``
     - 0
     - 0
     - 888.9 ps
     - 2.5 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Five unit gates sit next to the root of the gclk tree, each on an ICGx4DC
cell and each driving a whole subtree:

.. list-table::
   :header-rows: 1

   * - Gate
     - Subtree
   * - fetch
     - Fetch unit and the reorder-buffer macros
   * - front
     - Reorder-buffer read and the decoder
   * - sort
     - Sort network
   * - back
     - Slot stage, both crossbars, queue writes and the descriptor RAM
   * - out
     - Dispatch and ``pa_*``

Each gate's enable is a flop in ``vru_clocks`` that drives that enable and
nothing else. The flop resets to 1, so every gate is open while the ``gclk``
reset is asserted, and it is loaded with its unit's request, so the gate
passes the edge at the end of the cycle after the request.

.. list-table::
   :header-rows: 1

   * - Flop
     - Loaded with
     - Request high for
   * - ``fetch_gate_enable``
     - ``fetch_request``
     - A queued command, a draw not yet complete, or reorder-buffer work
   * - ``front_gate_enable``
     - ``front_request``
     - Reorder-buffer reads or decoder work
   * - ``sort_gate_enable``
     - ``sort_work``
     - A batch arriving, taken or held in a sort stage
   * - ``back_gate_enable``
     - ``back_work``
     - A batch in the last sort stages, the slot stage or either crossbar,
       or a pending release
   * - ``out_gate_enable``
     - ``out_work``
     - A row or entry arriving from the crossbars, or work held in the list
       or the slot-reference queue

The five flops are placed by their gates on leaves of the tree. Each request
then has the whole cycle from the unit's logic, and the short path from the
flop to its gate has the cycle less the insertion below the gate. A gate's
enable flop clocked from the gate's own net would give that insertion to the
request instead, and the back gate's request follows a descriptor RAM read,
which leaves no room for it. ``fetch_clock_on`` and
``front_clock_on``, which the fetch unit, the reorder buffer and the decoder
read, have the same next state as the fetch and front gate enables. They are
kept as separate flops, with a keep attribute on both sets, because synthesis
would otherwise merge them and the merged flop could not sit by the gate and
by the logic at once.

Below the unit gates, synthesis infers leaf gates from each pipeline stage's
valid. The reorder buffer's 768 per-beat flags (present, failed, in order) are
written one beat at a time, which synthesis cannot turn into a gate, so they
sit in 16 groups of 16 beats, each behind its own gate that opens for a write
or a read in the group.
The test enable of every gate is ``scan_en``. The always-on group holds under
200 flops: the gate enables, the pending-release counter and its count of
accepted batches with their port registers, the gclk side of the command queue
and the activity detection that opens the gates for a new draw.

Clock tree
~~~~~~~~~~

The gclk tree is built in six levels, and its subtrees are balanced by where
they hang, not by delay cells. The builder's own latency balancing is off,
because in release 1.0 it padded every shallow subtree to the deepest one
with BUFx12f delay buffers (243 in the final netlist) and put the mean
insertion at 58% of the period.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placement
     - Arrival at SS, placement estimate
   * - Trunk
     - Root BUFx16f and an H-tree of BUFx16f from the ``gclk`` pin
     - Root at the centre of the core
     - 186 to 213 ps at the unit gates' clock pins
   * - Unit gates
     - ICGx4DC, one per unit
     - Centre of the unit's registers
     - 40 to 50 ps more
   * - Unit drivers
     - BUFx24, one per unit gate
     - Centre of the gate's loads
     - 35 to 40 ps more
   * - Unit trees
     - H-trees of BUFx16f, leaf clusters of up to 30 registers within 45 um
     - Builder's
     - Leaf level about 425 ps before the gates below are hung
   * - Leaf gates
     - ICGx4 from 200 registers up, the synthesized cell from 17 to 199
       (ICGx1, or ICGx4DC for the reorder buffer's flag groups), ICGx4 from
       5 to 16 and ICGx2 below 5; a subtree of BUFx16f above 16 registers,
       none below
     - Builder's, by their registers
     - Registers at the unit trees' leaf level, within about 30 ps
   * - Registers and macros
     - 
     - 
     - Mean about 478 ps, macros 30 to 100 ps ahead of their unit

A leaf gate with a deep subtree of its own is hung higher on its unit's
tree, as far up as its subtree is deep, through a BUFx16f tap placed at the
driver of the net that it hangs on. A gate of 600 registers, whose subtree
takes four levels, hangs two or three nets below its unit driver, and a gate
of 32 registers one level up from the leaves. A gate of 16 registers or fewer
drives them itself, on a cell sized for its load, since its registers sit
together and two buffers would only add delay and power. The tree stage
chooses each gate's net from the arrivals of the built tree, and reports the
result gate by gate.

A gate cannot climb further than its enable allows. The enable is computed
in the cycle before, mostly from the gate's own registers or those of the
stage ahead, and its setup is checked at the gate's clock pin. A gate hung
higher receives its clock earlier, while the registers that compute its
enable stay where they are, so the enable loses what the gate gains. The
tree stage takes a gate back one net at a time while its enable keeps less
than 40 ps of setup slack before repair. In the trial on run 012's
placement, 10 of the 83 gates above 16 registers stopped below the net that
their depth asked for, and the list candidate gate (``reuse.list``, 263
registers) stays at its leaf, 90 to 140 ps later than the mean.

The always-on registers (40 in ``gclk``, those with no clock gate on their
path) hang on the trunk among the unit gates, which puts them about 250 ps
before the gated registers. They are gathered below one buffer beside the
trunk's root, with a buffer for each group that shared a leaf net of the
trunk, and a delay chain ahead of that buffer brings them to the clock's
mean. Two small leaf gates of the command queue also hang on the trunk, and
their 26 registers keep their gates. Every register and macro must keep the
clock gates that it has in the placed design, which ``scripts/clock_gates``
checks after the tree and on the final layout. That chain is the only place where
the tree takes delay on purpose, apart from the port leaves below, and it
uses slow cells (HB1xp67 to HB4xp67, BUFx2 to BUFx8), never BUFx12f.

Targets and budgets
^^^^^^^^^^^^^^^^^^^

All figures are at SS on the placement's wire estimate. In release 1.0
the tree stage's mean insertion read 13.8% above sign-off's (588.4 against
516.9 ps). Of that, 5.4% is the wire estimate, since the flow's own timing
on the final layout read 557.9 ps with sign-off's extraction, and the rest
lies between the flow's timing and sign-off's and was not traced.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Mean gclk insertion
     - At most 450 ps at sign-off, about 510 ps after the tree stage
   * - Each unit's mean against the clock's mean
     - Within 30 ps
   * - Subtrees inside a unit (leaf gates, registers on the unit tree)
     - Within 40 ps of the unit's mean
   * - Macros
     - 70 ps ahead of the unit trees' leaf level
   * - Port registers
     - Within 30 ps of the clock's mean at every corner. The tree stage adds
       delay to a port leaf only when it lies more than 30 ps early (35 ps
       for one that captures an input), so that few delay cells are spent,
       and sign-off's band of 44.4 ps then bounds it. The delay goes ahead
       of the leaf buffer's input, on a net of one pin, where one slow
       cell does the work of a chain of fast ones at the registers
   * - Delay cells in the tree
     - At most 60, none of them BUFx12f
   * - Clock pin slew
     - At most 60 ps at SS in the tree stage's estimate, and no register
       clock pin more than 28 um from its net's driver, so that typical
       stays inside sign-off's 60 ps. The estimate gives every pin of a net
       its driver's slew, so the distance stands for the wire: in run 014
       every net within 30 um stayed under 58 ps at TT, and three beyond it
       reached 64 to 100 ps. A wide net is cut where its pins cluster, the
       further run moves to a BUFx24 clone of its driver (fed from the
       driver's input, so no leaf gains a stage), and each buffer stands at
       the centre of what it drives; a slow net is halved the same way, and
       a small gate that drives its registers itself takes an ICGx4

The skew inside a unit meets the hold of short paths between neighbouring
subtrees, which share the tree down to the unit driver. Between units the
paths share only the trunk, so the 5% derate acts on about 300 ps of clock
path on each side, which is 15 ps more of pessimism than a path inside one
unit sees.

Useful skew
^^^^^^^^^^^

The macros are hung ahead of their units on purpose. A fakeram input needs
about 50 ps of hold at every corner, and in release 1.0 the macro pins took
2,933 of the 7,672 hold buffers. With the macro clock 70 ps early at SS
(about 45 ps at FF), the write data, address and enables get that hold from
the skew. Their setup loses the same time, and those paths start at
registers beside the macro (the reorder buffer's write register, the list's
staging row, the queue's entry register, the release records), one level of
logic away. The read data gains the same 70 ps towards its registers.

A leaf gate whose registers include port registers hangs to come 35 ps
after the unit trees' leaf level, which is where the clock's mean ends
after the balance steps, and not at the leaf level itself.

The capture registers of the inputs may sit up to 35 ps before the mean,
5 ps more than other port registers, because an input's minimum delay of 0
counts from the mean, and in release 1.0 the R data inputs took 1,534 hold
buffers, about six each.

Scan chains
^^^^^^^^^^^

The chains are stitched at placement by clock gate and place, before the
tree exists. Every hold buffer on a scan input in release 1.0 (764) sat
between two flops on different leaf nets, and none between two flops of
one leaf net. After the tree, the tree stage takes each run of a chain that
lies under one gate leaf net by leaf net, in the order in which the nets
first appear, and writes the new order to ``scan_chains_final.txt``. A chain
keeps its flops, its first flop and its last. Shift then crosses a leaf net
once for each leaf net of a run, and the hold of those crossings is repaired
in both modes with the same margin.

Idle and quarter load
~~~~~~~~~~~~~~~~~~~~~

With no draw, all five unit gates are closed, and only the root trunk, the
always-on group and leakage draw power. No macro enable is asserted. The budget
is 15% of full-load standard-cell power, and the review estimated 2 to 5%.

At quarter load (one beat every four cycles) every unit sees a batch at least
once in four cycles and holds it for several, so no unit gate ever closes. The
tree from the root through the unit gates down to the leaf gates toggles every
cycle as at full load, and the logic below the leaf gates runs at about a
quarter of its full-load activity. If T is the share of full-load power that
does not scale with load (that tree, the always-on group and leakage),
quarter-load power is about T + (1 - T) / 4. The budget of 40% then needs T at
or under 0.20, so the tree above the leaf gates must stay under about 20% of
full-load power. Our own script measures idle, quarter and full load on the
final netlist from the bench's ``idle``, ``quarter`` and ``workload`` runs.

Resets
------

The port-visible rules are in the Grunion-VRU interface, section Resets. The
mechanism is as follows.

- Each reset pin reaches the logic of each domain through a two-flop
  synchronizer of plain flops, which takes the assertion as well as the
  release, so every flop behind it sees both at the same edge of its clock.
  Flops behind it take a synchronous reset, because no ASAP7 scan flop has an
  asynchronous one.
- The ``gclk`` chain runs on for three more stages. The unit gates are forced
  open from the second stage, so that the flops behind a closed gate see their
  reset at the same edge as the others, taken from the third. The completion
  path (``last_accepted`` and ``draw_done`` in ``vru_reuse``, the draw table
  and its pop in ``vru_fetch``) takes the fifth, so a ``pa_*`` handshake up to
  the edge at which the ports fall still reaches the completion counters.
- ``hrst_n`` is timed as an AHB input. AHB-Lite releases HRESETn just after a
  rising HCLK edge, so the pin itself releases the ``hclk`` logic at the next
  edge (``hrst_n`` or the synchronizer's output), while its assertion waits for
  the synchronizer. ``gclk`` takes ``hrst_n`` from the first ``hclk`` stage,
  which is an ``hclk`` register.
- Each side of the command queue flushes while its own domain or the other is
  in reset: it takes nothing and reads the other side's pointer as zero. It
  clears its own pointer only once the other side's flush has come back
  through a synchronizer, so the far side never sees the jump. Both sides then
  start from an empty queue, provided the reset is long enough for the cleared
  pointers to cross before either flush ends.
- The completion counters that cross to ``hclk`` are left out of the ``gclk``
  reset. They clear only while the ``hclk`` logic is in reset, as seen in
  ``gclk``. The ``gclk`` side sees an ``hclk`` reset begin through the first
  ``hclk`` stage and two ``gclk`` flops, so a completion whose ``pa_last``
  handshake comes before the first ``hclk`` edge after ``hrst_n`` falls is
  cleared with ``DONE_COUNT``. A later completion goes into a held count,
  which steps the counters one a cycle once the ``gclk`` side sees the
  ``hclk`` reset end. The held count clears at the first ``gclk`` edge that
  sees an ``hclk`` reset begin, and at every edge at which the completion path
  is in reset while the ``gclk`` side still sees the ``hclk`` reset. A held
  completion is therefore lost when the completion path enters reset (at the
  sixth ``gclk`` edge after ``grst_n`` falls) no later than the edge at which
  the ``gclk`` side sees ``hrst_n`` rise. We accept that loss, because the
  power-up state of the draw table in that window looks exactly like such a
  completion, and resets of both domains from any start state must leave
  nothing counted. The ``hclk`` side counts completions while only the
  ``gclk`` domain is in reset.
- ``test_mode`` selects the reset pins in place of the synchronizers.

Each reset must be held low for at least 8 hclk cycles (20 ns) with both
clocks running. The longest chains are the two pointer flushes, in which the
far side clears its pointer and the cleared pointer must cross back before the
reset domain leaves its flush. The table counts each synchronizer with one
cycle of phase and one of late resolution:

.. list-table::
   :header-rows: 1

   * - Step
     - hrst_n alone
     - grst_n alone
   * - Reset seen in hclk and the hclk side flushing
     - 3 hclk, 7.5 ns
     - 3 hclk, 7.5 ns
   * - Flush registered, taken into gclk, gclk read pointer cleared
     - 1 hclk and 4 gclk, 6.1 ns
     - 1 hclk and 4 gclk, 6.1 ns
   * - Cleared pointer back through the hclk synchronizer
     - 3 hclk, 7.5 ns
     - 3 hclk, 7.5 ns
   * - Total, from the fall
     - 21.1 ns
     - 21.1 ns
   * - The hclk side leaves its flush, from the fall of a 20 ns pulse
     - 22.2 ns or later (the first hclk edge after the rise)
     - 22.5 ns or later (the second hclk edge after the rise)

The other chains are shorter: the ``hclk`` write pointer is cleared and seen
in ``gclk`` by about 17 ns, well before the ``gclk`` side's flush ends, and
the completion counters clear while the ``hclk`` logic is in reset from about
6 ns on. Both resets together run the chains side by side. The minimum of
20 ns leaves about 1 ns over the longest chain where every synchronizer
resolves late.

Test
----

The unit has full scan in 16 chains: 15 on gclk, whose lengths lie within 10%
of each other, and one on hclk (chain 15). No chain mixes clocks, so none needs
a lockup latch. At about 11,000 gclk flops a gclk chain holds about 730 flops
(an estimate from the planned cell count).

- The scan ports are in the RTL from the start, with ``scan_out`` driven low
  until insertion.
- The flow swaps flops to SDFH cells and stitches the chains by placement.
  SDFH cells have only a QN output, so chains invert between cells.
- A chain takes the flops of one clock gate together before it moves on to
  the next gate's. A shift between two gates' flops crosses two branches of
  the tree and needs hold buffers, so those crossings are kept few.
- Hold in shift is repaired under the shift constraints after the tree, since
  the functional constraints cut the scan inputs.
- ``DFFHQx4`` is not used, because it has no scan twin.
- The reset synchronizers' flops stay outside the chains and are listed, and
  no chain ends on a synchronizer's first stage.
- A shift simulation flushes every chain at the ``shift`` mode's 100 MHz.

Floorplan
---------

The outline was frozen with the RTL, and the floorplan takes it as a fixed
input. The die is 281.34 x 190.08 um (53,477 um2), around a 3:2 core of 277.02
x 184.68 um (684 rows). The macros add up as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Footprint (um)
     - Count
     - Area (um2)
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 6
     - 9,336.6
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 3
     - 1,083.5
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1
     - 351.1
   * - Total
     - 
     - 10
     - 10,771.2

We sized the core at freeze from the synthesized netlist of that time, with
its scan flops and taps: 13,822 um2 of cells and taps and 10,771 um2 of macros
at 48% give 51,235 um2, and the nearest 3:2 core on the placement grid is
51,160 um2. The core edge keeps 2.16 um to the die on three sides and 3.24 um
at the bottom, so that the core top lands on a grid that both the 0.27 um rows
and the macros' 0.048 um M4 pin pitch share. The floorplan script reports the
starting utilization that each synthesis gives in this core, and the CI
floorplan check holds it within a point of 48%.

Macros keep R0, MY, MX or R180, because their M4 pins lie on one vertical edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Orientation
     - Outline (um)
   * - Reorder buffer
     - 2 x 2 cluster against the north edge, west of centre
     - Left column MY, right column R0, pins facing a shared channel of about
       12 um
     - 78.5 x 95.6
   * - Decoder and sort
     - Middle band, from under the reorder buffer eastward, lanes in order
     - 
     - 
   * - Slot stage and descriptor RAM
     - Centre-east
     - R0
     - 8.4 x 42.0 (macro)
   * - Unique-vertex list
     - Mirrored pair in the north-east corner, fed from the west by the
       packing crossbar
     - MY and R0 around a shared channel
     - 78.5 x 46.8
   * - Slot-reference queue
     - Three macros stacked against the east edge, below the list
     - R0, pins facing west to the return crossbar
     - 16.7 x 68.8
   * - Registers and command queue
     - South-west, by their pins
     - 
     - 

The clusters' outlines include the 12 um channels and the 2 um gaps between
stacked macros. The east side fits because the list stands as a pair and not
as a stack (DR-11). The list and the queue below it take 46.8 + 2 + 68.8 = 117.6
um of the 184.7 um height, where a stacked list alone would need 95.6 um and,
with the queue under it, about 170 um. Every macro keeps a halo of 2 um, and
the channels between macros get soft placement blockages, so that the placer
leaves them to the wires.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - ``m_axi_ar*`` and ``m_axi_r*``
     - 336
   * - East
     - ``vd_*`` beside the list, ``pa_*`` beside the queue
     - 458
   * - West
     - ``ahb_*``, ``irq``, clocks, resets and test
     - 132

The 265 R-channel pins are spread over the north edge above both reorder-buffer
columns. At one pin a track they would need about 13 um of M5.

Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

- M1 and M2 rails follow the rows.
- M5 and M6 straps cover the core and cross over the macros.
- Sparse M7 straps land the vias between M6 and the mesh.
- An M8 and M9 mesh carries the current from the bumps: 1.9 um straps of each
  net every 6 um, near the 2 um widest strap and 1 um spacing that the rules
  allow, since the drop across the mesh is most of the whole.

The bumps lie on a 50 um grid over the die, VDD and VSS in a checkerboard, which
gives about 15 sites over the core (an estimate, since it depends on the grid's
offset). We model each bump as feed points on the M9 straps under a 20 um pad,
because M9 is thin and a single point per bump overstates the drop.

The requirement is a static drop of at most 3% per rail at 1.25 times full-load
power. Static drop scales with current, so at the measured full load the limit
is 3% / 1.25 = 2.4%, which is the specification's limit for the IR check.

Budgets
-------

Stage timing
~~~~~~~~~~~~

We take the budget from the worst setup path in the sign-off timing of run
012's final layout, at SS in the functional mode (slack +2.5 ps). It runs from
``batch_index[309]`` under the front gate to a key register of the first sort
stage under the sort gate. The launch and capture clock paths part at the
output of the root buffer ``clkbuf_0_gclk``, 85 ps from the pin, because the
unit gates sit below it. From there the launch path takes 446.8 ps and the
capture path 388.0 ps, both midway between early and late arrival. The mean
gclk insertion at SS is 516.9 ps by the same measure.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - gclk period
     - 888.9
   * - Setup uncertainty
     - -27.0
   * - Skew, launch clock at 531.7 ps and capture clock at 472.8 ps
     - -58.9
   * - Derate, 5% of the unshared clock path on each side (446.8 and 388.0 ps)
     - -41.7
   * - Early and late pin capacitance on the unshared clock path
     - -26.4
   * - Clock-to-output (SDFHx1, 81.4 ps late) and setup (19.5 ps)
     - -100.9
   * - Logic and wire per stage at SS, with the 5% late derate
     - 634.0

The timer takes the low end of each Liberty pin capacitance range on the early
path and the high end on the late one, so the clock arrivals part by 26.4 ps
more than the 5% derate alone gives. The 11.9 ps of derate on the shared root
is removed as reconvergence pessimism and is not counted. The worst path uses
631.5 ps of the 634.0. The plan counted 30 ps of skew, about 29 ps of derate on
290 ps of clock path a side, 5% of the data path and 130 ps for the flops, which
left about 635 ps of logic before its derate. On the same footing the built
tree leaves about 604 ps, because skew and clock derate take 127.0 ps against
about 59, while the SDFHx1 flops take 29 ps less than planned. Release 1.1
aims at a mean insertion of at most 450 ps, which shortens the unshared paths,
and its budget is to be measured again on its own layout.

Two compare-exchange layers (a 32-bit compare and a 36-bit mux) with 20 to 60
um crossings came to 585 to 657 ps in LVT in the design review, so the sort may
need up to seven stages. The 33-bit key and the 37-bit lane add one bit to
each, which moves the compare by one gate level at most. A layer pair that misses is split, not moved to SLVT. A read from a
macro to a register takes about 240 ps plus 50 ps of setup (an estimate, on the
typical-only view).

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the port registers, so
insertion delay cancels. What remains inside is the period less the outside
delay, the setup uncertainty and the 30 ps spread of the port registers
around their mean. That leaves room for the register's own timing and its wire
to the pin, with the registers placed by their pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay (ps)
     - Left inside (ps)
   * - ``m_axi_*``
     - gclk
     - 440
     - 392
   * - ``vd_*``
     - gclk
     - 320
     - 512
   * - ``pa_*``
     - gclk
     - 400
     - 432
   * - ``ahb_*``, ``irq``
     - hclk
     - 1,100
     - 1,295

A leaf gate's enable must settle a subtree's insertion delay ahead of the edge
at its flops, so a late input that reaches a gate's enable loses that delay
from its budget. Three inputs therefore reach only a few flops:

- ``vd_ready`` moves the dispatch queue's read pointer and occupancy flags.
- ``m_axi_rvalid`` sets ``capture_valid`` alone. The R capture register loads
  whenever ``m_axi_rready`` is high, beat or not, so its leaf gate follows a
  flop. Every use of the captured beat is qualified by ``capture_valid``, and
  the capture adds no cycle.
- ``m_axi_arready`` clears ``m_axi_arvalid`` alone. A burst is issued only
  while ``m_axi_arvalid`` is low, so bursts are at least two cycles apart, well
  inside the 16 cycles that a full burst takes to return.

Other budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Basis
   * - SLVT share
     - At most 32% of cells
     - GPU leakage budget. LVT is the default, and SLVT goes on critical paths
       only. Closing the whole sort in SLVT would take about 33%.
   * - Cells
     - About 95,000 planned at ``BATCH`` 16, at most 142,500 at synthesis
     - Trial synthesis counted 92,939 cells at ``BATCH`` 16 (run 001).
       Sign-off holds the synthesized count to 1.5 times the planned 95,000.
       The last synthesis (run 017) counted 96,002 cells.
   * - Latency
     - At most 24 cycles from the R handshake to the queue write
     - 18 cycles for a beat that finds nothing waiting; up to 22 for 8-bit
       beats at a beat a cycle (bench latency run)
   * - Throughput
     - At least 950 batches per 1,000 cycles
     - Full-load workload run
   * - Idle power
     - At most 15% of full load
     - All unit gates closed
   * - Quarter-load power
     - At most 40% of full load
     - Tree above the leaf gates under about 20%
   * - Static IR drop
     - At most 2.4% at measured full load
     - 3% at 1.25 times full load
   * - Macro power for IR
     - 5 mW per ``fakeram7_64x256`` and 2 mW per ``fakeram7_128x64`` or
       ``fakeram7_256x32`` accessed every cycle, 38 mW for all ten (an
       estimate)
     - The Liberty view gives 3.0 mW of clock energy per 64x256, so the limits
       add 2 mW to it. The smaller macros are covered by their Liberty figure.
