Grunion-VRU interface
=====================

Grunion-VRU reads index buffers over an AXI4 read port, removes repeated indices
within each batch of ``BATCH`` indices, and sends two valid/ready streams: unique
indices to the shader front end (``vd_*``) and slot references in primitive order
to primitive assembly (``pa_*``). Software starts draws through AHB-Lite registers
on ``hclk``. Everything else runs on ``gclk``. This note gives what is seen at the
ports and in the registers, fully enough to verify the unit from it. ``BATCH`` is
a parameter of 16 or 8, and the block is built at 16.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``gclk``
     - in
     - 1
     -
     - Data path clock, 1.125 GHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``gclk``
   * - ``grst_n``
     - in
     - 1
     - async
     - ``gclk`` domain reset, active low, also the AXI interface reset
   * - ``hrst_n``
     - in
     - 1
     - async
     - ``hclk`` domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the reset pins in place of the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable and test enable of every clock gate
   * - ``scan_in[15:0]``
     - in
     - 16
     - gclk, hclk
     - Scan chain inputs; chain 15 is the ``hclk`` chain
   * - ``scan_out[15:0]``
     - out
     - 16
     - gclk, hclk
     - Scan chain outputs, driven low in the RTL
   * - ``m_axi_ar*``
     - out, in
     -
     - gclk
     - AXI4 read address channel (``arvalid``, ``arready``, ``arid[3:0]``,
       ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``,
       ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``, ``arqos[3:0]``)
   * - ``m_axi_r*``
     - in, out
     -
     - gclk
     - AXI4 read data channel (``rvalid``, ``rready``, ``rid[3:0]``,
       ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``)
   * - ``vd_valid``, ``vd_ready``
     - out, in
     - 1
     - gclk
     - Vertex dispatch handshake
   * - ``vd_data[255:0]``
     - out
     - 256
     - gclk
     - Eight 32-bit indices, lane 0 at bit 0, zero above ``vd_count``
   * - ``vd_count[3:0]``
     - out
     - 4
     - gclk
     - Valid lanes, 1 to 8, or 0 on a closing beat
   * - ``vd_slot[9:0]``
     - out
     - 10
     - gclk
     - Slot of lane 0, always a multiple of 8
   * - ``vd_last``
     - out
     - 1
     - gclk
     - Last dispatch beat of a draw
   * - ``pa_valid``, ``pa_ready``
     - out, in
     - 1
     - gclk
     - Primitive assembly handshake
   * - ``pa_data[175:0]``
     - out
     - 176
     - gclk
     - Sixteen lanes of {restart, slot[9:0]}, lane 0 at bit 0, zero above
       ``pa_count``
   * - ``pa_count[4:0]``
     - out
     - 5
     - gclk
     - Lanes in the batch, 1 to ``BATCH``
   * - ``pa_last``
     - out
     - 1
     - gclk
     - Last batch of a draw
   * - ``pa_release``
     - in
     - 1
     - gclk
     - One-cycle pulse: primitive assembly no longer reads the oldest
       unreleased batch's slots
   * - ``ahb_*``
     - in, out
     -
     - hclk
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata[31:0]``)
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, active high, level

Every output is driven from a register, except ``scan_out``, which is driven
low until scan insertion, and ``vd_data``, ``vd_count``, ``vd_slot`` and
``vd_last``, which come from a multiplexer of three registers whose select is a
register.

Registers
---------

The registers are 32 bits wide at word addresses. Only word accesses
(``hsize`` = 2) are supported, and any other size gets an ERROR response and has
no effect (``REFUSED`` is not set). Every transfer completes with no wait state,
except one that is answered with an ERROR response, which takes the usual two
cycles (``hreadyout`` low with ``hresp`` high, then both high). ``hburst`` and
``hprot`` are ignored, and IDLE and BUSY transfers get an OKAY response with no
effect. Reads of unmapped addresses return zero and writes to them are ignored,
both with OKAY. Writes to read-only fields are ignored. Bits outside the listed
fields read as zero, and writes to them are ignored.

Every transfer sees the effect of the transfer just before it. A read or a
doorbell right after a write sees the written value, a read right after an
accepted doorbell sees ``BUSY`` set, and a read right after a refused doorbell
sees ``REFUSED`` set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``BASE_LO``
     - RW
     - [31:0] draw base address, bits 31 to 0
   * - 0x004
     - ``BASE_HI``
     - RW
     - [7:0] draw base address, bits 39 to 32
   * - 0x008
     - ``COUNT``
     - RW
     - [23:0] number of indices in the draw
   * - 0x00C
     - ``CONFIG``
     - RW
     - [1:0] index type (0: 8-bit, 1: 16-bit, 2: 32-bit, 3: reserved),
       [8] restart enable
   * - 0x010
     - ``DOORBELL``
     - WO
     - Any write queues the draw that ``BASE_LO``, ``BASE_HI``, ``COUNT`` and
       ``CONFIG`` describe; reads return zero
   * - 0x014
     - ``STATUS``
     - RO, W1C
     - [0] ``BUSY`` (RO), [1] ``DONE``, [2] ``AXI_ERROR``, [3] ``REFUSED``,
       [4] ``CANCELLED``, [10:8] ``QUEUED`` (RO)
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - [1] ``DONE``, [2] ``AXI_ERROR``, [3] ``REFUSED``, [4] ``CANCELLED``
   * - 0x01C
     - ``DONE_COUNT``
     - RO
     - [15:0] draws completed since the last ``hclk`` reset, wrapping

All registers reset to zero with ``hrst_n``.

``irq`` is the OR of ``STATUS[4:1]`` masked by ``IRQ_ENABLE[4:1]``, taken from a
register. The sticky bits ``DONE``, ``AXI_ERROR``, ``REFUSED`` and ``CANCELLED``
are cleared by writing 1 to them. If an event sets a bit in the same cycle as a
write clears it, the bit stays set.

Draws
-----

A doorbell write captures the draw whole (base, count, index type and restart
enable), so later register writes never change a queued or running draw. The
draw enters a queue of four entries. It is answered OKAY when it is queued, and
with ERROR, leaving the queue unchanged and setting ``REFUSED``, when any of
these holds:

- four draws wait untaken (``QUEUED`` is 4),
- the base is not a multiple of the index size, or the index type is 3,
- the ``gclk`` domain is in reset, as seen in the ``hclk`` domain.

``QUEUED`` counts the draws in the queue that the fetch unit has not yet taken.
``BUSY`` is 1 from the cycle after an accepted doorbell until every accepted draw
has completed. A draw completes when its last batch is accepted on ``pa_*``
(``pa_valid``, ``pa_ready`` and ``pa_last`` high). Completion increments
``DONE_COUNT`` and sets ``DONE``, and sets ``AXI_ERROR`` too if the draw had an
error response.

A completion reaches ``DONE``, ``AXI_ERROR`` and ``DONE_COUNT`` within 2
``gclk`` cycles and 3 ``hclk`` cycles of its ``pa_last`` handshake, and a read
whose address phase comes that late or later sees it. It reaches ``BUSY`` one
``hclk`` cycle later. A draw that the fetch unit takes leaves ``QUEUED`` within
3 ``hclk`` cycles.

A draw of zero indices sends nothing on either stream and completes in its
turn, after every earlier draw. Draws run, and complete, in doorbell order, and
a draw's batches follow the previous draw's on both streams with no gap needed.

The fetch unit reads the bytes [base, base + count x size) in 32-byte beats. It
splits them into INCR bursts (``arsize`` = 5, ``arburst`` = 1) that never cross a
512-byte boundary, so a burst holds at most 16 beats and never crosses 4 KB. The
first burst starts at the beat that holds the base. ``arcache`` is 0011,
``arprot`` is 000, ``arlock`` and ``arqos`` are 0. Up to 16 bursts are
outstanding, one on each ID, and an ID is issued again only after every beat of
its previous burst has left the reorder buffer. A request is raised only from a
cycle in which ``arvalid`` is low, so at least one cycle with ``arvalid`` low
follows every AR handshake. Beats of one ID return in order, as AXI requires,
and bursts on different IDs may return in any order and interleaved. ``rlast`` is not needed to find the end of a burst, which the beat
count gives. ``m_axi_rready`` is low during reset, when the reorder buffer's
write buffer is full, and while the decoder has enough beats ahead of it. Where
a beat takes the decoder one cycle, that is four beats next in draw order
waiting in the reorder buffer. Where it takes two cycles (8-bit indices at
``BATCH`` 16, 16-bit at ``BATCH`` 8) it is four beats between the R handshake
and the decoder, and three where it takes four (8-bit at ``BATCH`` 8).

Indices are little-endian, so the byte at the lowest address holds bits 7 to 0.
Indices of 8 and 16 bits are zero-extended to 32. The draw's indices are taken
in address order and grouped into batches of ``BATCH``. Batch k holds indices
``BATCH`` x k to ``BATCH`` x k + ``BATCH`` - 1 of the draw, whatever the base's
place in its beat. The last batch holds the rest (1 to ``BATCH`` indices). A
lane whose index, with restart enabled, has every bit of its type set (0xFF,
0xFFFF or 0xFFFFFFFF) is a restart lane. With restart disabled those values are
ordinary indices.

An AXI error response (``rresp`` other than OKAY) marks the draw failed. Its beats
are still accepted, and every index from the failing beat on, in address order,
becomes a restart lane, even where a later beat returned earlier with OKAY. The
draw still ends with ``pa_last``, and sets ``AXI_ERROR`` at its completion.

Slots and the unique-vertex stream
----------------------------------

The window is 1,024 slots, shared with the shader's vertex store. ``head`` is
the next slot to allocate and ``tail`` the oldest slot in use, and slot numbers
are ``head`` modulo 1,024. Both start at zero after a ``gclk`` reset.

In each batch, every index value that appears in a lane that is not a restart
lane takes one slot. The batch's distinct values take consecutive slots from
``head`` in ascending order of value. Every lane with that value refers to that
slot. Restart lanes take no slot. After the batch, ``head`` moves past its
distinct values, then it is rounded up to a multiple of 8 in two cases:

- the batch is the last of its draw,
- the batch has no value that takes a slot (every lane is a restart lane).

If the last batch of a draw leaves ``head`` where it was, and that is a multiple
of 8, ``head`` moves by 8 more, and that half row carries the closing beat
described below.

The unique-vertex stream sends one beat for each half row of eight slots (slots
8m to 8m + 7) that ``head`` has passed, in slot order. ``vd_slot`` is 8m,
``vd_data`` holds the values of the allocated slots from lane 0 up,
``vd_count`` is their number and the lanes above it are zero. ``vd_last`` is 1
on the draw's last half row. A closing beat has ``vd_count`` 0 and ``vd_last`` 1,
and is sent only when the draw's last batch allocates nothing and ``head`` was a
multiple of 8 before it. So every draw of one or more indices ends with exactly
one ``vd_last`` beat, and a half row never mixes draws.

The primitive assembly stream sends one beat for each batch, in batch order. Lane
i of ``pa_data`` (bits 11i + 10 to 11i) is {restart, slot} for index
``BATCH`` x k + i of the draw: {0, slot} for an ordinary lane and {1, 0} for a
restart lane. ``pa_count`` is the number of indices in the batch (1 to
``BATCH``) and ``pa_last`` marks the draw's last batch. Lanes at and above
``pa_count`` are zero, and so are the lanes from ``BATCH`` up.

The two streams are independent: a batch's ``pa_*`` beat may come before or after
the ``vd_*`` beats that carry its vertices, and either stream may be stalled for
any time without loss. On both streams a beat, once valid, is held with its
payload until it is taken.

Releases and credit
-------------------

Primitive assembly pulses ``pa_release`` for one cycle for each batch that it
has accepted, in batch order, once it no longer reads that batch's slots. The
pulse may come at the earliest in the cycle after the batch's ``pa_*``
handshake, and any number of cycles later. Each pulse moves ``tail`` past the
batch's slots, its padding included, and so frees them for reuse. The pulse is
registered at the port and counted in the next cycle, so the freed slots are not
available to a new batch before the fourth cycle after the pulse. A pulse with
no accepted, unreleased batch is ignored. A pulse in the same cycle as an
allocation is counted, and both take effect. Every pulse is counted, however
long after the draw ended, and while the unit is idle.

Every batch in flight holds a reservation of ``BATCH`` slots, or ``BATCH`` + 8
if it holds a draw's last index (16 and 24 at ``BATCH`` 16). The unit stops
taking beats from the reorder buffer while the window, counting those
reservations, could not hold a further ``BATCH`` + 8 slots, so that
``head - tail`` never exceeds 1,024. The next batch is always judged at
``BATCH`` + 8 slots, because the credit is decided a cycle before it is known
whether that batch ends its draw. At ``BATCH`` 16 the unit therefore never
stalls with fewer than 1,001 slots in use and reserved.

The same reservation is held against the unique-vertex list, which holds 1,024
slots, while the dispatch registers behind it hold two more half rows. So
``head`` never runs more than 1,040 slots past the first slot of the oldest
half row not yet sent on ``vd_*``. Releases may come before the vertices they
cover have been dispatched, and this second bound keeps such vertices from
being overwritten. The unit also stops while 256 batches are in flight or allocated
and not yet retired (a batch is retired once its release has moved ``tail``),
and while the slot-reference queue could not take another batch. A stall here
is never a loss: every index that was fetched is sent in order once releases
and dispatch free space.

Ordering where requests meet
----------------------------

- Doorbell against a full queue: answered ERROR and ``REFUSED`` set; the queue
  and the running draw are unchanged. A doorbell in the same ``hclk`` cycle in
  which the fetch unit takes an entry is judged by the queue state before that
  cycle, so it can be refused although space appears in the next cycle.
- Doorbell against a ``gclk`` reset: the ``hclk`` side sees that reset through
  a synchronizer. A doorbell whose address phase ends at an ``hclk`` edge from
  the third after ``grst_n`` falls to the second after ``grst_n`` rises is
  answered ERROR and sets ``REFUSED``. The draw of an earlier doorbell that has
  not completed when the ``gclk`` logic enters reset is discarded by the reset,
  which sets ``CANCELLED``.
- ``pa_release`` in the cycle a batch is allocated: both take effect (see above).
- Reorder-buffer bank collision (a returned beat whose bank is being read): the
  beat is held in a two-entry write buffer and written in a later cycle; nothing
  is seen at the ports but ``m_axi_rready`` falling while that buffer is full.
- Unique-vertex list port collisions: a half row that can't be written in its
  cycle waits in a holding register of two half rows, and the dispatch read
  gives way to writes whenever it would leave more than one half row for that
  register, so ``vd_valid`` may stay low between beats. No vertex is lost or
  reordered.
- Slot-reference queue collisions: a batch that arrives while the three output
  registers are full goes to the queue's macros, even if ``pa_ready`` frees a
  register in that cycle. While entries wait in the macros, the unit takes no
  new beat from the reorder buffer, batches already in flight are written
  first, and the macros then drain one entry a cycle.
- An AXI error on a burst's last beat: that beat's indices and every later
  index of the draw are restart lanes; the draw ends as any failed draw.
- A draw of zero indices: completes with no output, in doorbell order.
- A misaligned base or reserved index type: refused at the doorbell.

Resets
------

Each reset reaches the logic of each clock domain through a two-flop
synchronizer of that domain, which takes its assertion and its release. The
only exception is the release of ``hrst_n`` in its own domain, which AHB-Lite
makes synchronous to ``hclk``. While ``test_mode`` is 1 the reset pins are
used directly.

Each reset must be held low for at least 8 ``hclk`` cycles (20 ns), with both
clocks running. That covers the synchronizers in both domains, one cycle of
synchronous reset everywhere, and the flush of the command queue on both
sides, including the cleared pointers crossing back.

.. list-table::
   :header-rows: 1

   * - Event
     - ``gclk`` domain
     - ``hclk`` domain
   * - ``grst_n`` alone
     - Every ``gclk`` register is reset: the running draw is abandoned, its
       outstanding AXI bursts are dropped, both streams go idle, ``head``,
       ``tail`` and every release count clear. Queued draws are discarded.
     - Registers keep their values. If ``BUSY`` was 1, it clears and
       ``CANCELLED`` is set. A draw counts in ``BUSY`` from its doorbell's data
       phase, so a ``gclk`` reset that discards a draw answered OKAY always
       sets ``CANCELLED``. ``QUEUED`` becomes 0. Doorbells are refused while
       the ``gclk`` domain is in reset.
   * - ``hrst_n`` alone
     - Queued draws that the fetch unit has not taken are discarded. A
       doorbell is queued at the edge that ends its address phase, so one whose
       data phase the reset cuts is a queued draw like the others. A draw
       already taken runs to its end on both streams.
     - Every ``hclk`` register is reset. A completion whose ``pa_last``
       handshake comes before the first ``hclk`` edge after ``hrst_n`` falls
       is cleared with ``DONE_COUNT``, and a later one is counted when the
       reset ends, unless a ``gclk`` reset comes first (below). A draw taken
       before the reset is counted in ``DONE_COUNT`` and ``DONE``, but not in
       ``BUSY``.
   * - Both
     - As for ``grst_n``
     - As for ``hrst_n``

No port accepts a transfer while the logic behind it is in reset. The ``gclk``
logic enters reset at the fourth ``gclk`` edge after ``grst_n`` falls, or the
fifth where a synchronizer stage resolves late. After that edge ``arvalid``,
``rready``, ``vd_valid`` and ``pa_valid`` are low and ``pa_release`` is
ignored. A handshake up to and including that edge is taken normally, and a
draw whose last batch it takes on ``pa_*`` completes and is counted as above.
The ``gclk`` logic leaves reset at the fourth ``gclk`` edge after ``grst_n``
rises, and the fetch unit takes a queued draw from the sixth.

``hrst_n`` may fall at any time, and it must rise just after a rising ``hclk``
edge, as AHB-Lite requires of HRESETn. The ``hclk`` logic enters reset at the
third ``hclk`` edge after ``hrst_n`` falls. From that edge the AHB slave gives
``hreadyout`` high and ``hresp`` OKAY, ignores transfers and holds ``irq`` low.
The ``hclk`` logic leaves reset at the first ``hclk`` edge after ``hrst_n``
rises, and a transfer whose address phase ends at that edge is taken normally.
A doorbell taken there waits in the queue until the ``gclk`` side has seen the
release, two or three ``gclk`` cycles later.

Note that the AXI interconnect is reset by ``grst_n`` too, so no read data from a
burst issued before a ``gclk`` reset arrives after it.

A completion held by an ``hclk`` reset is given up when a ``gclk`` reset
follows before the ``gclk`` side sees ``hrst_n`` rise, and ``DONE_COUNT``,
``DONE`` and ``AXI_ERROR`` then show nothing of it. The ``gclk`` side sees the
rise at the second ``gclk`` edge after the first ``hclk`` edge after
``hrst_n`` rises. The held completions are counted if that edge comes no later
than the fifth ``gclk`` edge after ``grst_n`` falls, and cleared otherwise. A
synchronizer stage that resolves late moves either edge by one. This is what
lets resets of both domains from any start state, power-up included, leave
nothing counted.

Latency and throughput
----------------------

A batch is written into the slot-reference queue at most 24 ``gclk`` cycles
after the R handshake of the last beat that holds one of its indices, and
``pa_valid`` shows it one cycle later where the queue is empty and ``pa_ready``
is high. This holds for beats that L2 returns in draw order, at any rate up to
a beat a cycle, for every index type and any mix of types among the queued
draws, with credit free. A beat returned ahead of an older one waits for it.
``m_axi_rready`` is paced to the decoding work of the slowest index type among
the draws that the fetch unit has taken, so it can fall in the middle of a
burst even with the reorder buffer nearly empty.

The unit takes one batch per cycle at either size. At ``BATCH`` 16 that is a
16-bit mesh at one beat per cycle, an 8-bit mesh at one beat every two cycles,
and a 32-bit mesh at two beats per batch. At full load, a 16-bit mesh with about
half its indices unique, both consumers always ready and prompt releases, it
writes at least 950 batches per 1,000 cycles. The figure counts batches of
``BATCH`` indices.
