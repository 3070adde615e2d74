Release 1.1 change on the routed top
====================================

Release 1.1 puts the realign change into release 1.0's routed top. The
change list is found by ``make eco-changes`` and put into the layout by
``make eco-layout``. These runs were made on the layout of release 1.0 as
make rebuilds it (its netlist and DEF equal those of run release-2), with 4
threads, and judged with ``signoff run --only`` in an output folder of
their own.

eco-1: change list against the synthesized top
----------------------------------------------

The first change list compared the release's synthesized netlist with the
patched synthesis: 35 cells added, 18 pins reconnected, 26 cells removed.
Two of the cells to remove, synthesized buffers, were not in the layout,
which takes them out ahead of placement. With the release cells held in
place, the new cells first started at the centre of all their neighbours,
and the clock and reset nets drew the status register and one gate about
600 um east, towards the register bridge, which cost 170 ps of setup on the ring's
status write path (+0.260 ns against the release's +0.429 ns, the flow's
extraction). New cells now start at the centre of the cells that they join
over nets of at most 16 pins, and the slack came back to +0.425 ns.

The sign-off then failed two checks::

    fail registers: 1 of 2683 registers' next states differ from the synthesised netlist: u_top_registers.status[5]
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_converter_input.pin_valid$_DFF_PP0_/Q 11 (at most 8), _09155_/Y 9 (at most 8)

The status register's clear decode came from net ``_02341_``, the output
of the synthesized inverter ``_10113_``. The layout's repair had put an
inverter in front of ``_10113_`` and moved the loads that need the other
polarity, so the net of that name in the layout carries the complement of
the synthesized one. A net of the synthesis does not name a signal of the
layout.

eco-2: change list against the routed top
-----------------------------------------

The change list is now taken against the routed netlist itself, whose scan
pins and lockup latch the patched synthesis lacks. Those sinks must keep the
release's function, and the scan outputs are left as they are. The list is
35 cells added (34 gates and the status register), 18 pins reconnected and
28 cells removed, 24 of them synthesized gates and 4 the layout's inverters
and buffer on the removed nets. Every one of the 9,002 compared sinks equals
the patched synthesis on 8,192 random vectors, 13,564 of them on every value
of their support. A copy of the list with two connections swapped fails at
exactly those two sinks (``make eco-changes-bad``).

New inputs on a net that the layout buffered take the nearest branch of the
same polarity through buffers and inverter pairs, with room for one more
load where there is one: the status register's clock takes
``clknet_leaf_5_core_clk``, and ``pin_valid``'s three new loads take three
of its branches. The read decode ``_01383_``, with 8 release loads, got one
buffer that carries the new load and the nearest release load.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - eco-1
     - eco-2
   * - cells added, removed
     -
     - 35, 28
     - 36, 28
   * - nets rerouted
     -
     - 129
     - 125
   * - setup, slow corner, ns
     - +0.437
     - +0.434
     - +0.429
   * - hold, fast corner, ns
     - +0.111
     - +0.111
     - +0.111
   * - equiv
     - pass
     - fail (status bit 5)
     - pass
   * - fanout
     - pass
     - fail (2 pins)
     - pass

The apply step takes 5 s. Every release cell keeps its place (the frozen
check's placement item passes with the 28 removed cells excepted), the
router reports 0 violations, and only the touched nets were routed.

.. image:: eco_change.png

The change's cells, marked on the routed top: the converter input's cells
at the left, the slot timer and the pilot generator's selects in the top's
band, the status register and its clear towards the register bridge at the
right.

A whole sign-off of eco-2 (``-j 6``) passed every check it finished but
lvs, which failed only because the partition had been rebuilt without its
own sign-off in that build; ``make signoff`` signs the partition off first.
Its mutants ran while the patched copy's cases were written again, so its
mutant figures are not used; the record run's are.
