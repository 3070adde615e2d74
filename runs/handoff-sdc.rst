Hand-off constraints of both levels
===================================

Run ``handoff-sdc-1`` wrote the hand-off SDCs of both levels and modes at commit a619392 and timed each against
the project's SDC (``make handoff`` on 3 threads, 6 minutes). It read the routed layouts of commit d07e75e in place,
with their views and pin map, so only the hand-off stages ran. The hashes in the layouts' stage keys match the files
of that commit.

Clock arrival
-------------

``flow/clock_arrival.tcl`` measured each clock at its rising-edge flip-flops, macros and clock gates left out, in one
session a corner and mode, on the max-RC (slow) and min-RC (fast) extraction. The functional and the shift mode gave
the same figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - flip-flops
     - slow early, ns
     - slow mean, ns
     - slow late, ns
     - fast early, ns
     - fast mean, ns
     - fast late, ns
   * - partition
     - ``core_clk``
     - 5,638
     - 1.2837
     - 1.3513
     - 1.4188
     - 0.5185
     - 0.5458
     - 0.5730
   * - top
     - ``core_clk``
     - 2,610
     - 2.0016
     - 2.1069
     - 2.2123
     - 0.7994
     - 0.8415
     - 0.8835
   * - top
     - ``ring_clk``
     - 72
     - 0.8041
     - 0.8465
     - 0.8888
     - 0.3261
     - 0.3432
     - 0.3604

The means equal those of the routed reports of the same build (1.351 ns, 2.107 ns and 0.846 ns at the slow corner).
The hand-off figures take the slow late arrival for ``-max`` delays and the fast early one for ``-min``. With the
nominal extraction instead of max RC, the slow late arrival is 1.3775 ns at the partition and 2.1252 ns at the top's
``core_clk``, 41 ps and 87 ps earlier.

Port slack
----------

``make handoff-sdc-timing`` read each SDC in OpenSTA 3.1.0 with the level's netlist, libraries and the corner's SPEF,
and compared every port's worst slack. The table gives the worst port of each kind in the functional mode, setup at
the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - check
     - project's SDC, ns
     - hand-off SDC, ns
   * - partition
     - inputs
     - setup
     - 1.3841 (``scan_en``)
     - 1.3839
   * - partition
     - outputs
     - setup
     - 2.4573 (``scan_out[3]``)
     - 2.4576
   * - partition
     - inputs
     - hold
     - 0.0781 (``scan_in[3]``)
     - 0.0782
   * - partition
     - outputs
     - hold
     - 0.1563 (``received_data[15]``)
     - 0.1562
   * - top
     - ``core_clk`` inputs
     - setup
     - 0.4685 (``scan_en``)
     - 0.4658
   * - top
     - ``core_clk`` outputs
     - setup
     - 1.3974 (``scan_out[3]``)
     - 1.3974
   * - top
     - ``ring_clk`` inputs
     - setup
     - 17.4086 (``ring_node_id[1]``)
     - 17.4082
   * - top
     - ``ring_clk`` outputs
     - setup
     - 17.5542 (``ring_out_data[3]``)
     - 17.5547
   * - top
     - ``core_clk`` inputs
     - hold
     - 0.1473 (``scan_in[1]``)
     - 0.1483
   * - top
     - ``core_clk`` outputs
     - hold
     - 0.1836 (``framer_data[25]``)
     - 0.1826
   * - top
     - ``ring_clk`` inputs
     - hold
     - 0.1160 (``ring_in_data[6]``)
     - 0.1159
   * - top
     - ``ring_clk`` outputs
     - hold
     - 0.2167 (``ring_out_frame``)
     - 0.2168

Over all ports of both modes the largest difference was 0.3 ps at the partition and 2.7 ps at the top's ``core_clk``
ports, whose reference pin has a late arrival 2.7 ps off the mean of all flip-flops. The shift mode gave the same
differences. ``make handoff-sdc-bad`` saw the standalone check reject each of seven copies with one bad line, and
``make handoff-sdc-timing-bad`` saw the comparison reject the partition's input delays moved 10 ps late (68 ports
over the tolerance).

Cause and fix
-------------

- A draft took the reference pin's early arrival for an output's ``-max`` delay, as the layout tool's timer does.
  OpenSTA and OpenROAD take the late one, so the outputs' setup slack differed by about 0.1 ns. Both kinds of delay
  now take the arrival on the side of the check.
- With that fixed, ``scan_out[3]`` of the top still differed by 2.21 ns at the slow corner. Its only functional path
  comes from ``u_register_bridge.hold_data[7]`` of the ring domain, under the bound between the clocks, which ignores
  clock latency and in OpenSTA drops the reference pin's arrival from the output delay (an input delay keeps it). The
  writer now gives each output with a delay on the capturing clock its own bound, less the arrival. A first
  comparison by clock showed only 14.3 ps there, because another port was the worst, so the comparison now goes port
  by port.

Not checked
-----------

- The typical corner, and hold at the slow or setup at the fast corner, where the hand-off figures are not meant to
  agree (up to 1.33 ns apart at the top's ``core_clk``).
- Timers other than OpenSTA. The sign-off itself does not read the hand-off SDCs.
- Two of the three output bounds across the clocks match no path in this layout (from ``ring_clk`` to the framer
  outputs and from ``core_clk`` to the ring outputs). They are written because the writer does not read the
  design.
- OpenSTA warns 270 times that ``core_clk`` and ``ring_clk`` have no common period while it times the top's
  functional project SDC; the hand-off SDC gives no such warning. The cause was not looked into.
- In the top-only sessions 32 partition outputs (``received_data`` bits 0 to 3 and 16 to 19 of each instance) drive
  nets with no load in the netlist and no wires in the SPEF; the comparison lets open drivers pass and fails on any
  other driver without wires.
