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

Run handoff-sdc-2: arrivals measured in OpenSTA
-----------------------------------------------

Release 1.3's hand-off SDCs had passed the comparison with the top's ``core_clk`` ports 6.1 ps from the project's
SDC, under a tolerance of 10 ps either way. Run ``handoff-sdc-2`` found the cause, wrote the hand-off SDCs of both
levels and modes again on release 1.3's routed layouts at commit 4d3f6aa, and timed them with the comparison made
one-sided. It read the final netlists, corner SPEFs and partition views of release 1.3's build through links, so
only the hand-off stages ran, on 3 threads: ``make handoff-sdc`` took 245 s, ``make handoff-sdc-timing`` 494 s and
``make handoff-sdc-timing-bad`` 121 s, on a machine shared with other runs.

Direction and cause
~~~~~~~~~~~~~~~~~~~

The difference had a sign. Release 1.3's hand-off SDCs gave every output more setup slack than the project's SDC
and every input less, and every input more hold slack and every output less. They were therefore kinder at the
outputs in setup and at the inputs in hold (table below). The functional setup of the top's ``scan_out[3]``, which
its own bound across the clocks sets, was the one port alike.

The layout tool had measured the arrivals on the routed database, while the comparison times the final netlist
in OpenSTA. At the top's ``core_clk`` at the slow corner the layout tool took
``u_estimator.u_tracker.remainder[1]`` as the reference flip-flop, with a late arrival of 3.0554 ns. OpenSTA reads
the project's SDC with ``u_estimator.u_correlator.g_partial[7].even[23]`` as the reference, at 3.0493 ns. The
6.1 ps is 8.2 ps less 2.1 ps:

- OpenSTA gives the layout tool's reference flip-flop 3.0472 ns, 8.2 ps earlier. The database holds the antenna
  diodes, which the final netlist lacks. OpenSTA warns that their pins are missing and leaves out both their pin
  capacitance and the SPEF's capacitance at them. On ``clknet_4_1_0_core_clk`` in that flip-flop's tree this is
  2 fF, which the clock path shows (layout tool on the database above, OpenSTA on the netlist below)::

       3    0.1008    0.3257    0.3415    0.9660 ^ clkbuf_4_1_0_core_clk/X (sg13g2_buf_2)
       2    0.0988    0.3179    0.3370    0.9617 ^ clkbuf_4_1_0_core_clk/X (sg13g2_buf_2)

  The slower edge costs another 3.3 ps at ``clkbuf_5_2__f_core_clk``.
- In OpenSTA the SDC helper counts the clock pins of the four partitions in its mean (2.9041 ns over 3,170 pins),
  where the layout tool's session of it leaves them out (2.9099 ns over 3,165 pins). Both count the two SRAMs. The
  partitions' pins lie near 1.2 ns and move the mean, so OpenSTA takes another reference flip-flop, whose late
  arrival is 2.1 ps after that of the first in OpenSTA.

Neither part depends on the clock reconvergence credit, so turning it off changed nothing.

Fix
~~~

``flow/clock_arrival.tcl`` now runs in OpenSTA on the level's final netlist, libraries and the corner's SPEF, read
as ``scripts/port_slack.tcl`` reads them, and takes the reference flip-flop that ``at_mean_arrival`` gives there.
The layout tool was seen to miss in two ways: on the database it gave the 6.1 ps, and on the final netlist it still
gave 3.0515 ns at ``remainder[1]`` and took a third reference flip-flop (``decision_offset[3]``, 3.0537 ns). The
hand-off SDCs are still written by the layout tool, which does no timing for them.

``make handoff-sdc-timing`` now fails a port where the hand-off SDC is kinder than the project's SDC by over 1 ps,
or more pessimistic by over 10 ps, and reports the kindest and the most pessimistic port of each group::

    port_slack.tcl: echo_canceller func slow: input setup core_clk kindest +0.1 ps at conv_data[16], most pessimistic +0.0 ps at conv_valid: PASS
    port_slack.tcl: echo_canceller func slow: output setup core_clk kindest +0.0 ps at framer_valid, most pessimistic +0.0 ps at framer_valid: PASS
    handoff-sdc-timing: no hand-off SDC is kinder than the project's SDC by over 1 ps or more pessimistic by over 10 ps

New arrivals
~~~~~~~~~~~~

Both modes gave the same figures. The layout tool's figures of release 1.3 are in parentheses.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - slow reference, late arrival, ns
     - fast reference, early arrival, ns
   * - partition
     - ``core_clk``
     - ``u_decimator.u_stage_third.out_data[9]``, 1.7924 (1.7938)
     - ``u_core.lanes[0].u_lane.tap_im[10]``, 0.6032 (0.6035)
   * - top
     - ``core_clk``
     - ``u_estimator.u_correlator.g_partial[7].even[23]``, 3.0493 (3.0554)
     - ``u_top_registers.drop_count[5]``, 1.0311 (1.0330)
   * - top
     - ``ring_clk``
     - ``u_ring_node.request_block[2]``, 1.1563 (1.1575)
     - ``u_ring_node.stage_data[5]``, 0.3914 (0.3919)

Port slack before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is the hand-off SDC's slack less the project's SDC's over all ports of the group in both modes, setup at
the slow corner and hold at the fast corner. A positive figure is the kinder side. Before is release 1.3's hand-off
SDC and after is run ``handoff-sdc-2``, both on the same build.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - setup before, ps
     - setup after, ps
     - hold before, ps
     - hold after, ps
   * - partition
     - ``core_clk`` inputs
     - -1.5 to -1.4
     - -0.1 to 0.0
     - +0.3 to +0.4
     - 0.0 to +0.1
   * - partition
     - ``core_clk`` outputs
     - +1.4 to +1.5
     - 0.0 to +0.1
     - -0.4 to -0.3
     - -0.1 to 0.0
   * - top
     - ``core_clk`` inputs
     - -6.1 to -6.0
     - 0.0 to +0.1
     - +1.9 to +2.0
     - 0.0 to +0.1
   * - top
     - ``core_clk`` outputs
     - +6.0 to +6.1 (``scan_out[3]`` 0.0 in func)
     - -0.1 to 0.0
     - -2.0 to -1.9
     - -0.1 to 0.0
   * - top
     - ``ring_clk`` inputs
     - -1.2 to -1.1
     - 0.0 to +0.1
     - +0.4 to +0.5
     - -0.1 to 0.0
   * - top
     - ``ring_clk`` outputs
     - +1.1 to +1.2
     - -0.1 to 0.0
     - -0.5 to -0.4
     - 0.0 to +0.1

The worst port slack moved with it. The top's worst input setup slack (``scan_en``) is 0.3771 ns with either SDC,
where release 1.3's hand-off SDC gave 0.3710 ns, and the partition's worst output setup slack (``scan_out[3]``) is
2.4695 ns, where it gave 2.4709 ns.

The one-sided comparison was also run on release 1.3's hand-off SDCs. It fails the top in setup (63 ports kinder:
54 ``core_clk`` and 9 ``ring_clk`` outputs) and in hold (55 ``core_clk`` inputs), and the partition in setup (78
outputs). The partition's hold passes, at 0.4 ps.

Bad cases
~~~~~~~~~

``make handoff-sdc-timing-bad`` as it stood moved the partition's input delays 20 ps late but looked for a 10 ps
difference, so on this build it stopped with "failed for another reason" although the comparison had rejected the
copy. It now times two copies of the partition's functional hand-off SDC at the slow corner, and each must fail on
its own side with the other side passing::

    port_slack.tcl: carrier_canceller func slow: output setup core_clk kindest +3.1 ps at scan_out[1], most pessimistic +3.0 ps at cfg_rdata[2]: FAIL, kinder
    port_slack.tcl: FAIL: carrier_canceller func slow: 78 port checks kinder than the reference by more than 1 ps, 0 more pessimistic by more than 10 ps
    port_slack.tcl: carrier_canceller func slow: input setup core_clk kindest -12.0 ps at cfg_select, most pessimistic -12.1 ps at cfg_address[2]: FAIL, more pessimistic
    port_slack.tcl: FAIL: carrier_canceller func slow: 0 port checks kinder than the reference by more than 1 ps, 68 more pessimistic by more than 10 ps
    handoff-sdc-timing-bad: the comparison rejects output delays 3 ps early
    handoff-sdc-timing-bad: the comparison rejects input delays 12 ps late

The copy with its outputs 3 ps early lies inside the earlier tolerance of 10 ps either way.

Not checked
~~~~~~~~~~~

- Release 1.3's own hand-off folder keeps the kinder SDCs. It was not written again, because a release's views
  come from a build of its own commit. The integration notes give its differences.
- The final netlist has no antenna diodes, so OpenSTA leaves their capacitance out with either SDC. The layout tool
  on the database saw the clock 8.2 ps later at ``remainder[1]``, and other flip-flops were not compared. The
  sign-off, which extracts afresh from the layout, was not compared either. The hand-off figures follow the
  netlist that is handed off.
- No copy shows the comparison passing a hand-off SDC that is more pessimistic within 10 ps, other than the real
  SDCs at 0.1 ps.
- The typical corner, hold at the slow corner and setup at the fast corner, as before.
