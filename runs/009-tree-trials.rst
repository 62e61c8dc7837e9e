Run 009 trials: clock tree on run 008's placement
=================================================

Run 008's tree came to 617.6 ps of mean gclk insertion at SS, two thirds of
the period. Every unit gate's enable paid that insertion, since the gates sat
beside the gclk pin and their enable flops at leaves across the core, and the
out and back gates' enables missed by 94 ps after the tree. We tried the tree
script's options on run 008's placed database (``build/r008/3_place.odb``),
each trial stopping after the tree was built and balanced, before any timing
repair, with four threads. The trials ran on run 008's netlist, whose gate
enables still came through logic, so the enable flops could not be moved
there.

Where the depth came from
-------------------------

The tree builder splits each gated net into a tree of its own and then
balances the gated trees against each other with chains of delay buffers.
In run 008 it put 255 of them into the gclk tree, five to twelve in a row
ahead of four of the five unit gates and ahead of the free-running
registers:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock gclk
   [INFO CTS-0036]  inserted 255 delay buffers

With the gates at the west edge, the out gate's subtree crossed the whole
core to the list and the queue (295 um of average sink wire on its top net),
and the other subtrees were padded to its depth. Below each unit gate, a leaf
gate of about 600 flops takes three levels of buffers, and one of five flops
none, so the builder also pads inside each unit.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Delay buffers
     - Mean insertion at SS, built
     - After the balancing steps
     - Port registers around the mean
   * - run 008
     - gates beside the gclk pin
     - 255
     - 618.9 ps
     - 617.6 ps
     - -14.4 to +44.9 ps
   * - c1
     - each unit gate at the centre of its registers
     - 238
     - 576.8 ps
     - 576.8 ps
     - -80.7 to +50.1 ps
   * - c2
     - c1 with ``-delay_buffer_derate 0.0`` on ``clock_tree_synthesis``
     - 238
     - 576.8 ps
     - stopped
     - 
   * - c3
     - c1 with ``set_cts_config -delay_buffer_derate 0.0``
     - 238
     - 576.8 ps
     - stopped
     - 
   * - c4
     - c1 with the builder's balancing off (``-no_insertion_delay``)
     - 0
     - 471.6 ps (registers from 167.5 to 681.1 ps)
     - not run
     - -297.0 to +177.7 ps
   * - c5
     - c4, then our own padding of early subtrees from the root down
     - 740 of our own
     - 477.0 ps
     - 516.9 ps
     - -46.6 to +109.9 ps

With the gates at their units, the gates' clock pins arrive between 154 ps
(out) and 335 ps (sort) at SS in c1, and the out subtree no longer crosses
the core, so the others are padded less. The mean insertion fell by 42 ps,
and the builder still inserted 238 delay buffers.

The derate option did not reach the balancing of gated trees. On
``clock_tree_synthesis`` it is dropped, because the command's own Tcl tests
``[info exists info exists keys(-delay_buffer_derate)]``, and through
``set_cts_config`` it changed nothing, since it applies to the balancing of
macros against registers only.

Without the builder's balancing (c4) the bulk of the registers arrive between
450 and 510 ps, but the always-on group hangs on the trunk at 170 to 260 ps,
about 2,500 flops behind small leaf gates arrive between 300 and 425 ps, and
the reorder buffer's write data arrives at up to 681 ps behind a leaf buffer
of 116 ps that drives a 77 fF net. Our own padding (c5) took each subtree's
90th percentile up to the median arrival (469.1 ps), from the unit gates down
to the leaf nets, and brought the five units within 27 ps of each other.
The always-on flops, which share their nets with the trunk, were then padded
one by one (five or six buffers each), and after legalization of the 740
new buffers and the port-leaf trims the mean rose to 516.9 ps with port
registers up to 110 ps late. The trial took 25 minutes, most of it in the
padding's timing updates.

Decision
--------

Run 009 takes c1's placement of the gates with the builder's balancing, and
moves each gate's enable flop beside its gate, clocked from the net that
clocks the gate (the enable flops are new in the RTL of run 009). The enable
then has the whole cycle to reach the gate, and the flop's data input, which
comes from the unit's logic near the gate, has the insertion below the gate
in hand: with c1's arrivals, 889 ps less the 240 to 420 ps between the gate
and the unit's registers, less the uncertainty and setup. The padding chains
that the builder leaves ahead of the gates remain; c5 shows that removing
them needs the always-on group on a branch of its own and pads that are
placed where they are inserted, which is the next attempt.
