Worst paths of the sign-off
===========================

Run ``worst-paths`` read the timing reports of run signoff-6, the record run
of commit c7f59c9, at both levels: the setup and hold reports of the func and
shift modes at the slow, fast and typical corners (``make worst-paths``,
commit 95bf06d). Both levels' sign-off reports give the verdict PASS, and
both say that the run was not a release run. No timing was run again.

Run ``worst-paths-release`` read the reports of run release-2, the release
run of commit d94bdb8, in the same way (``scripts/worst_paths.py`` on that
run's build folder). Both reports give PASS and say that the run was a
release run, every report was read, and its output equals run
``worst-paths``'s line for line, so the tables below are those of the
release layout as well.

Each report lists the five worst paths of each path group. The script reads
every row of every path and fails on a row that it cannot read, on a row whose
time is not the last time plus its delay, and on a path whose terms do not add
up to its slack. The worst path of each report outside the recovery and
removal group must equal the sign-off's slack figure of its mode and corner
to 0.1 ps, and all 24 did. ``make worst-paths-bad`` saw the script fail on a
copy of a report with an unknown row and on a copy with one setup time line
taken out.

A setup term is what that part of the path takes out of the clock period, or
out of the bound of a ``set_max_delay``. Cells are the cell arcs of the data
path, with the clock-to-output of the start and the driver of an input port.
Wire is the last hop into the end only, because the reports leave out input
pins and so carry the wire ahead of each cell in that cell's row. Port budget
is the external delay of a port. Launch clock late is the launch clock's
arrival less the capture clock's. A hold term is what the data path must
cover: the capture clock's arrival after the launch clock's, the uncertainty
less the reconvergence credit, and the end's hold time. The dominant term is
the largest one. The tables below are the output of ``make worst-paths``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - start
     - end
     - slack, ns
     - terms, ns
     - dominant
   * - func
     - slow
     - setup
     - ``u_channel_filter.coefficient[2]``
     - ``u_channel_filter.low_quadrature[25]``
     - +1.1932
     - 33 cell arcs, cells +6.657, setup time +0.357, uncertainty less CRPR +0.147, launch clock late +0.115, wire +0.001
     - cells
   * - func
     - slow
     - hold
     - ``scan_in[3]``
     - ``u_core.lanes[4].u_lane.u_multiplier.partial_carry[24]``
     - +0.2952
     - data 0.243, hold time -0.220, capture clock late +0.118, uncertainty less CRPR +0.050
     - capture clock late
   * - func
     - fast
     - setup
     - ``scan_en``
     - ``u_core.u_reciprocal_gate.u_gate``
     - +3.0003
     - 12 cell arcs, port budget +4.110, cells +0.809, uncertainty less CRPR +0.250, launch clock late +0.233, setup time +0.065, wire +0.003
     - port budget
   * - func
     - fast
     - hold
     - ``scan_in[3]``
     - ``u_core.lanes[4].u_lane.u_multiplier.partial_carry[24]``
     - +0.0750
     - data 0.089, hold time -0.090, capture clock late +0.054, uncertainty less CRPR +0.050
     - capture clock late
   * - shift
     - slow
     - setup
     - ``u_core.lanes[2].u_lane.u_multiplier.partial_sum[10]``
     - ``scan_out[3]``
     - +18.2045
     - 5 cell arcs, port budget +19.875, cells +1.665, uncertainty less CRPR +0.250, wire +0.012, launch clock late -0.006
     - port budget
   * - shift
     - slow
     - hold
     - ``scan_in[3]``
     - ``u_core.lanes[4].u_lane.u_multiplier.partial_carry[24]``
     - +0.2952
     - data 0.243, hold time -0.220, capture clock late +0.118, uncertainty less CRPR +0.050
     - capture clock late
   * - shift
     - fast
     - setup
     - ``u_core.lanes[2].u_lane.u_multiplier.partial_sum[10]``
     - ``scan_out[3]``
     - +19.2507
     - 5 cell arcs, port budget +19.875, cells +0.607, uncertainty less CRPR +0.250, wire +0.010, launch clock late +0.008
     - port budget
   * - shift
     - fast
     - hold
     - ``scan_in[3]``
     - ``u_core.lanes[4].u_lane.u_multiplier.partial_carry[24]``
     - +0.0750
     - data 0.089, hold time -0.090, capture clock late +0.054, uncertainty less CRPR +0.050
     - capture clock late

At the typical corner the worst setup path is ``scan_en`` into the clock gate
``u_core.u_reciprocal_gate.u_gate`` in func mode (+2.4039 ns), the same
chain output as at the other corners in shift mode (+18.8768 ns), and the
worst hold path is ``scan_in[3]`` into ``partial_carry[24]`` in both modes
(+0.1595 ns).

Top
---

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - start
     - end
     - slack, ns
     - terms, ns
     - dominant
   * - func
     - slow
     - setup
     - ``scan_en``
     - ``u_ring_node.ring_out_data[1]``
     - +0.4375
     - 10 cell arcs, port budget +4.110, launch clock late +2.239, cells +1.313, setup time +0.368, wire +0.002, max delay 8.47
     - port budget
   * - func
     - slow
     - hold
     - ``u_estimator.u_correlator.sum_even[44]``
     - ``u_estimator.u_correlator.u_memory_even.u_macro``
     - +0.3044
     - data 0.700, hold time +0.958, capture clock late -0.488, uncertainty less CRPR -0.074
     - hold time
   * - func
     - fast
     - setup
     - ``framer_slot``
     - ``u_framer_interleave.slot_pin``
     - +2.1885
     - 3 cell arcs, port budget +5.500, cells +0.301, uncertainty less CRPR +0.250, setup time +0.133, launch clock late +0.097
     - port budget
   * - func
     - fast
     - hold
     - ``ring_in_data[6]``
     - ``u_ring_node.stage_data[6]``
     - +0.1106
     - data 0.110, hold time -0.095, uncertainty less CRPR +0.050, capture clock late +0.044
     - uncertainty less CRPR
   * - shift
     - slow
     - setup
     - ``scan_in[16]``
     - ``u_partition3``
     - +17.0778
     - 4 cell arcs, port budget +19.875, launch clock late +1.550, cells +1.407, uncertainty less CRPR +0.250, setup time -0.188, wire +0.028
     - port budget
   * - shift
     - slow
     - hold
     - ``u_estimator.u_correlator.sum_even[44]``
     - ``u_estimator.u_correlator.u_memory_even.u_macro``
     - +0.3044
     - data 0.700, hold time +0.958, capture clock late -0.488, uncertainty less CRPR -0.074
     - hold time
   * - shift
     - fast
     - setup
     - ``scan_lockup_latch``
     - ``u_ring_node.stage_data[4]``
     - +18.6715
     - 3 cell arcs, launch clock late +0.578, cells +0.319, uncertainty less CRPR +0.250, setup time +0.147, wire +0.034
     - launch clock late
   * - shift
     - fast
     - hold
     - ``ring_in_data[6]``
     - ``u_ring_node.stage_data[6]``
     - +0.1106
     - data 0.110, hold time -0.095, uncertainty less CRPR +0.050, capture clock late +0.044
     - uncertainty less CRPR

At the typical corner the worst setup path is ``scan_en`` into the view of
``u_partition3`` in func mode (+1.8322 ns), ``scan_lockup_latch`` into
``u_ring_node.stage_data[4]`` in shift mode (+18.1120 ns), and the worst hold
path is the SRAM write of ``sum_even[44]`` in both modes (+0.2013 ns).

Worst setup paths, func mode, slow corner
-----------------------------------------

The partition's path is a multiply-add of the channel filter, 32 cell arcs
after the clock-to-output (clock tree rows left out):

.. code-block:: text

                      0.0553    0.0029    1.3904 ^ u_channel_filter.coefficient[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
       5   21.4792    0.0971    0.4208    1.8112 v u_channel_filter.coefficient[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
       3    9.1530    0.1896    0.2315    2.0427 ^ _31513_/Y (sg13g2_o21ai_1)
       ... 30 arcs of nand, xor, a21oi and o21ai cells
       2    7.4870    0.1499    0.2026    8.0475 ^ _32597_/Y (sg13g2_xnor2_1)
                      0.1499    0.0005    8.0481 ^ u_channel_filter.low_quadrature[25]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                      0.0514    0.0027    9.7451 ^ u_channel_filter.low_quadrature[25]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                               -0.2500    9.4951   clock uncertainty
                                0.1028    9.5980   clock reconvergence pessimism
                               -0.3567    9.2413   library setup time
                                          1.1932   slack (MET)

The top's path runs from ``scan_en``, whose input delay is measured from a
core clock register's clock pin, to the scan enable of a ring clock register,
under the 8.47 ns bound of the crossing between the two clocks:

.. code-block:: text

                      0.0489    0.0012    2.2387 ^ u_framer_interleave.g_carrier[3].capture_hold[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                4.1100    6.3487 ^ input external delay
       1   19.7063    0.0554    0.0269    6.3756 ^ scan_en (in)
       1   46.4555    0.0394    0.1214    6.4971 ^ input535/X (sg13g2_buf_16)
       ... 7 inverters and buffers
       3   25.5504    0.1717    0.2973    7.6622 ^ fanout4057/X (sg13g2_buf_1)
                      0.1718    0.0021    7.6643 ^ u_ring_node.ring_out_data[1]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)
                                8.4700    8.4700   max_delay
                               -0.3682    8.1018   library setup time
                                          0.4375   slack (MET)

What to change first
--------------------

The top's worst setup path is set by how ``scan_en`` is budgeted and not by
logic. The crossing's ``set_max_delay -ignore_clock_latency`` gives the ring
clock register no capture latency, but the input delay still brings in the
2.239 ns arrival of the core clock at its reference register, so that
arrival takes 2.239 ns of the 8.47 ns while the data path takes 1.315 ns. The
worst path of the core clock group (+0.4924 ns) is ``scan_en`` into the view
of ``u_partition3``, where the view's setup time at ``scan_en`` is 1.338 ns for
the partition's own fan-out to its scan enables. The first change at the top
is therefore a ``scan_en`` budget that counts the clock arrival on both sides
or on neither, which gives back up to 2.24 ns on the first path and needs
its own written reason. The worst path between two registers of the top is
then the peak tracker's ``u_estimator.u_peak.even_real[1]`` to
``even_magnitude[23]`` at +0.5226 ns, with 46 cell arcs and 7.244 ns of
cells. A pipeline stage in that magnitude is the top's largest gain in
logic.

The partition's worst setup path is logic alone: 6.657 ns of cells in 33 arcs
against 0.115 ns of launch clock lateness. The next paths are within 62 ps
of it (the adder tree's ``u_core.tree_carry[1]`` to ``u_core.total[35]``,
+1.2433 ns, and the third decimator stage, +1.2550 ns), so a pipeline stage
in the channel filter alone gains little. No SRAM read binds at either level.
The worst reads at the slow corner in func mode are
``u_core.u_buffer.memory[0]`` into ``captured[3]`` (+1.513 ns) and
``u_estimator.u_correlator.u_memory_odd`` into ``captured_odd[13]``
(+1.877 ns), read from the sign-off's slack list of every endpoint. No SRAM
read is among the reported paths, so their CLK->DOUT arcs could not be read.
The SRAMs bind hold instead: their hold time at the data input (0.958 ns at
the top and 0.779 ns in the partition at the slow corner) sets the top's
worst hold at the slow corner (+0.3044 ns), and an SRAM clock that arrives
0.49 to 0.63 ns before the writing register's pays most of it.

The least hold slack (+0.0750 ns, fast corner) is on ports whose minimum
input delay is 0: ``scan_in[3]`` reaches its first register through one hold
cell, and ``ring_in_data[6]`` (+0.1106 ns) through its input buffer alone.
The final netlists hold 835 hold cells in the partition (7,053 um2), whose
chains end mostly at scan data inputs (632 of 747 ends), where a chain
register follows its neighbour, and 649 at the top (6,062 um2), whose chains
end mostly at data inputs (346 of 499), the largest groups at the framer
interleave and at the registers that capture the partitions' outputs.

The partition's 702,000 um2 of cells could shed little through sizing or
buffering. Its 5,638 registers take 359,200 um2, half of the area, while
the buffers that the layout added (3,881 rebuffers, 657 fan-out buffers, 835
hold cells and 25 slew buffers) take 41,300 um2 and the clock tree 20,100 um2.
The area lies in registers, the largest groups being the lanes (1,720) and
the channel filter's delay lines (960, 61,000 um2). The kit's scan registers
all have a reset and take 63.5 um2 against 49.0 um2 for
``sg13g2_dfrbpq_1``, so delay lines kept out of the chains would save about
14 um2 a register at the cost of their scan coverage.

Not checked
-----------

- The wire ahead of each cell but the last cannot be told apart from the
  cell's delay in these reports.
- Recovery and removal paths (the asynchronous group) were read and checked
  but left out of the tables, as they are of the sign-off's setup and hold
  figures.
- The hold cell counts, the cell areas and the register counts were read
  from each level's final netlist and the kit's slow Liberty, outside the
  sign-off.
- Both levels' sign-off reports list among their inputs a later bench than
  that of commit c7f59c9, as run signoff-6's record says of the top. Their
  timing reports do not read the bench.
