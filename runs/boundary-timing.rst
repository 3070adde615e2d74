Boundary timing, views against flat
===================================

The top's sign-off times the four carrier canceller instances as the
partition's timing views, each written in a session of its own from its
corner's extraction (max RC for the slow view, min RC for the fast one). Run
``boundary-1`` compared the paths across the partition boundary in that
timing with the same paths timed flat, on the routed layout of commit d1b994a
(``make echo_canceller-boundary-timing``, commit 5b86c07). Each of its eight
sessions (slow and fast, func and shift, views and flat) reads the top's
final netlist and SPEF of the corner and then either the partition's view of
the corner or the partition's final netlist with its SPEF on each instance
path. The mode's constraints are read on the built trees with propagated
clocks, as in the flat timing.

For each instance the script takes every top register on a partition port
and times its worst setup and hold path through the ports. Into the partition
the path runs from the top register to the view's pin, or flat on to the
register inside. Out of the partition it runs from the view's clock pin, or
flat from the register inside, to the top register. The two kinds are matched
on the top register, its start for an input and its end for an output. Each
instance has 64 top registers on its 71 inputs and 66 on its 78 outputs. The
other ports are the clock, ``test_mode``, ``scan_en`` and the chain ports,
which run to the chip's ports, and eight bits of ``received_data`` that the
top leaves open. No path runs from one partition to another.

The worst instance of each corner, mode, direction and check, with the flat
slack of the same top register:

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - direction
     - check
     - instance
     - top register
     - views, ns
     - flat, ns
     - flat minus views, ns
   * - slow
     - func
     - in
     - setup
     - u_partition2
     - ``u_core_reset.stage_last$_DFF_PN0_``
     - +3.717
     - +3.712
     - -0.005
   * - slow
     - func
     - in
     - hold
     - u_partition0
     - ``u_slot_timer.g_partition[0].delay_hold[2]$_DFF_PP0_``
     - +0.826
     - +0.831
     - +0.005
   * - slow
     - func
     - out
     - setup
     - u_partition0
     - ``u_framer_interleave.g_carrier[0].capture_hold[13]$_DFF_PP0_``
     - +5.977
     - +5.981
     - +0.004
   * - slow
     - func
     - out
     - hold
     - u_partition0
     - ``g_received[0].capture_hold[6]$_DFF_PP0_``
     - +0.585
     - +0.583
     - -0.002
   * - slow
     - shift
     - in
     - setup
     - u_partition0
     - ``u_register_bridge.g_partition[0].wdata_hold[7]$_DFF_PP0_``
     - +37.969
     - +37.973
     - +0.004
   * - slow
     - shift
     - in
     - hold
     - u_partition0
     - ``u_slot_timer.g_partition[0].delay_hold[2]$_DFF_PP0_``
     - +0.826
     - +0.831
     - +0.005
   * - slow
     - shift
     - out
     - setup
     - u_partition0
     - ``u_framer_interleave.g_carrier[0].capture_hold[13]$_DFF_PP0_``
     - +37.507
     - +37.511
     - +0.004
   * - slow
     - shift
     - out
     - hold
     - u_partition0
     - ``g_received[0].capture_hold[6]$_DFF_PP0_``
     - +0.585
     - +0.583
     - -0.002
   * - fast
     - func
     - in
     - setup
     - u_partition2
     - ``u_core_reset.stage_last$_DFF_PN0_``
     - +6.465
     - +6.462
     - -0.003
   * - fast
     - func
     - in
     - hold
     - u_partition3
     - ``u_slot_timer.g_partition[3].delay_hold[2]$_DFF_PP0_``
     - +0.298
     - +0.302
     - +0.004
   * - fast
     - func
     - out
     - setup
     - u_partition0
     - ``u_framer_interleave.g_carrier[0].capture_hold[13]$_DFF_PP0_``
     - +7.366
     - +7.368
     - +0.002
   * - fast
     - func
     - out
     - hold
     - u_partition0
     - ``g_received[0].capture_hold[6]$_DFF_PP0_``
     - +0.226
     - +0.223
     - -0.003
   * - fast
     - shift
     - in
     - setup
     - u_partition0
     - ``u_converter_input.wide_data[15]$_DFF_PP0_``
     - +39.047
     - +39.045
     - -0.002
   * - fast
     - shift
     - in
     - hold
     - u_partition3
     - ``u_slot_timer.g_partition[3].delay_hold[2]$_DFF_PP0_``
     - +0.298
     - +0.302
     - +0.004
   * - fast
     - shift
     - out
     - setup
     - u_partition0
     - ``u_framer_interleave.g_carrier[0].capture_hold[13]$_DFF_PP0_``
     - +38.896
     - +38.898
     - +0.002
   * - fast
     - shift
     - out
     - hold
     - u_partition0
     - ``g_received[0].capture_hold[6]$_DFF_PP0_``
     - +0.226
     - +0.223
     - -0.003

In every one of the 64 rows of the full table that the target writes
(``boundary.rst``, with every register in ``boundary.csv``) the flat worst of
the instance starts or ends at the same top register as the view's worst.
Over all 4,136 register pairs the difference stays within 8 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - direction
     - check
     - registers
     - flat minus views, ns
     - mean, ns
   * - slow
     - in
     - setup
     - 508
     - -0.006 to +0.005
     - -0.0040
   * - slow
     - in
     - hold
     - 504
     - -0.003 to +0.006
     - +0.0046
   * - slow
     - out
     - setup
     - 528
     - +0.003 to +0.008
     - +0.0055
   * - slow
     - out
     - hold
     - 528
     - -0.007 to -0.002
     - -0.0039
   * - fast
     - in
     - setup
     - 508
     - -0.004 to +0.002
     - -0.0024
   * - fast
     - in
     - hold
     - 504
     - -0.001 to +0.004
     - +0.0027
   * - fast
     - out
     - setup
     - 528
     - +0.002 to +0.005
     - +0.0031
   * - fast
     - out
     - hold
     - 528
     - -0.004 to +0.000
     - -0.0021

The view's arcs start at its ``core_clk`` pin and carry the partition's own
clock tree, 1.31 ns late at the slow corner and 0.54 ns at the fast one. At
``u_partition0/delay_value[2]`` (slow, hold) the view's hold time of 0.751 ns
stands for 1.313 ns of tree, less 0.329 ns of input buffer and delay cell,
less the register's hold time of 0.238 ns, which gives 0.746 ns. The clock
reconvergence credit is the same in both kinds (0.047 ns slow, 0.019 ns
fast), because launch and capture share only the top's tree above the
partition's pin. So the latency in the view agrees with the real tree, and
the differences come from how the view meets the top's wires::

    views:
       0.001    0.732 ^ u_partition0/core_clk (carrier_canceller)
       0.751    1.486   library hold time
                0.826   slack (MET)
    flat:
       0.000    2.045 ^ u_partition0/pin_delay_value[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
      -0.238    1.810   library hold time
                0.831   slack (MET)

- The view's clock pin is a lumped load on the top's last clock buffer (68 fF
  in the slow view, 56 fF in the fast one). Flat, that buffer drives the
  partition's distributed clock net, and its output is 2.6 to 4.6 ps earlier
  (0.7278 ns against 0.7304 ns at ``clkbuf_leaf_2_core_clk``, slow). Every
  launch and capture inside the view is therefore a few ps late. That makes
  the views slightly optimistic for input setup and output hold and
  pessimistic for input hold and output setup, which is the pattern of the
  table. ``u_partition3``, where the buffer's gap is largest (4.6 ps), has
  the largest differences.
- The view's output drives the top's wire as a lumped load. The wire delay
  from the port to the first top cell is then zero and the slew is the view's
  table at that load, where flat the partition's output buffer drives both
  levels' wires (16 ps from ``rebuffer1684/X`` to ``hold4269/A`` at
  ``u_partition3/cleaned_data[24]``, slew 0.144 ns against the view's
  0.150 ns). In that path the views reach the capture register's data pin
  6.5 ps later than flat (2.7807 against 2.7742 ns), 2.3 ps of it in the
  first top cell on the higher slew, so that output hold is up to 7 ps
  optimistic in the views.
- The view's setup and hold tables are interpolated between characterized
  slews (0.0186 and 0.0966 ns for the clock, which arrives with 0.06 to
  0.08 ns). This is the likely source of the rest of the spread on the
  inputs, a few ps either way, and was not taken apart further.

The reset is the one path that the two kinds time differently. The view's
``core_rst_n`` has a setup arc, which flat is the recovery check at the
partition's reset synchronizer and agrees within 6 ps. It has no hold arc,
because the partition's constraints leave the reset's hold out. The top's
constraints except only the hold from the chip's reset ports, so the path from
the top's own synchronizer ``u_core_reset.stage_last`` to ``stage_first`` of
each partition's synchronizer is timed as a removal check in the flat timing
alone, with 1.036 ns at the fast corner for ``u_partition3`` and 1.315 to
1.417 ns for the others. In shift mode ``test_mode`` selects the bypass and
the path is gone in both kinds.

The views are written from the functional constraints, so the shift mode's
``scan_en`` and ``test_mode`` do not enter their arcs. Flat, they reach the
partition's cells, yet the boundary hold figures of shift equal those of func
in both kinds, and the flat paths still end at the boundary registers' data
pins (``pin_delay_value[2]`` and ``pin_cfg_address[2]``), whose checks the
scan enable does not turn off.

The views are thus within 8 ps of the flat timing at every boundary path,
against the smallest margins of +0.223 ns in hold and +3.712 ns in setup. The
top's sign-off on the views can be taken at the boundary to within that much,
except for the reset's removal check, which only the flat timing makes.

The script was seen to fail on a top netlist with one unknown cell, on a top
SPEF cut after 2,000 nets, on a missing partition SPEF, and the table on a
log line whose slack does not read (``make echo_canceller-boundary-timing-bad``)::

    FAIL: echo_canceller does not link: a cell is in neither netlist nor any library
    FAIL: conv_data[0] drives a net without wires: a SPEF was not read in full
    FAIL: missing or empty file .../boundary/bad/missing.spef
    boundary_summary: FAIL: .../slow_func_flat.log:1599: cannot read '...'

Not covered here: the typical corner, the paths between the chain ports and
the partitions, and the read-back of the worst path's report, which no input
can make fail and which was not seen to fail. The final netlists hold none of
the layout's antenna diodes, so the SPEF reader drops their pins on 569 nets
of the top and 3 nets of the partition (STA-1647) in both kinds alike. The
views took their pin capacitances from the database, which has the diodes.
The run read a routed layout built in another folder, named by the
``ECHO_CANCELLER_*`` variables, with the stage that built it held (``-o``),
and wrote its logs and tables to its own ``BOUNDARY_BUILD``. They are not
committed.
