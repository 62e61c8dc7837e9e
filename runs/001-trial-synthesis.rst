001: trial synthesis and the batch size
=======================================

The first synthesis of the whole RTL (flow/synth.tcl, LVT and SLVT at SS, leaf
gates inferred) counted cells at both ends of the allowed batch range. The RTL
was the working copy that became commit 171054a, with the decoder and fetch
unit as they stood before that commit.

.. list-table::
   :header-rows: 1

   * - ``BATCH``
     - Cells
     - Flops
     - Standard-cell area (um2)
     - SLVT share
   * - 16
     - 92,939
     - 14,008
     - 11,525
     - 14.3%
   * - 8
     - 64,747
     - not counted
     - about 8,100
     - not counted

Of the 92,939 cells at 16, 8,028 are buffers and 330 are ties, and 8,019 are
inverters, mostly because ``DFFHQNx1`` has only a QN output. The count is under
the specification's ceiling of 100,000.

``BATCH`` stays 16, although 8 comes nearer the planned 50,000 cells. Any batch
below 16 cannot take one 16-bit beat a cycle, and the requirements define full
load, and with it the power and IR figures, as a sustained 16-bit mesh at one
beat a cycle. At 8 the quarter load of one beat every four cycles would also be
half of the achievable rate rather than a quarter, which the 40% budget was not
set for.

Pre-placement timing (OpenSTA, ideal clocks, no wire load, derates in):

::

    slack    start                                   end
    -136.6   pa_ready (400 ps input)                 batch_credit
     -92.5   pa_ready                                reuse.queue.spill_count[7]
     +54.4   pa_release                              back_clock_enable
     +70.6   reuse.sort.g_layer[3].key_out[241]      reuse.sort.g_layer[5].key_out[217]
     +73.3   rob.read_bank[0]                        rob.banks[3].sram.macro

The ``pa_ready`` paths carry 18 levels of logic after a 400 ps input budget,
and a two-layer sort stage keeps only 71 ps before wire. Both went to the RTL
as the first timing work.
